reset-cases-4: the egress read side's reset term
================================================

Up to commit f79a002 the egress FIFO's read side in ``egr_axis`` took the
egress reset straight from ``u_egr_rst``, whose output ``egr_rst_n`` is
asserted at once. It stood in ``take``, in the next state of ``egress_valid``,
in the beat gate's enable and in ``egr_tvalid``. ``fifo_read``,
``egress_valid`` and the beat registers are kept past the assertion until the
reader's copy clears them, so a reset that falls inside the setup window of a
``clk_egr`` edge could leave each bit of ``fifo_read`` with the old or the
stepped value. The corner-turn's reader compares that count with its own
(``issued``) to decide whether a block was in flight.

Commit 2b656cb gives the read side and ``egr_tvalid`` a ``sync_2ff`` copy on
``clk_egr`` (``u_egr_hold``, behind ``u_egr_rst``), and the reader's copy on
``dsp_clk`` (``u_egress_hold``) now follows it instead of ``u_egr_rst``. The
read side stops at the ``clk_egr`` edge that asserts the copy, the second edge
of the reset, ``egr_tvalid`` falls at that edge, and the reader sees the
stopped counts two ``clk_dsp`` edges later. The interface description and the
specification (Resets) say so.

Check
-----

The reset hold check binds a sixth term, ``read_hold``, on ``clk_egr`` beside
``rst_egr_n``. ``scripts/check_four_state.py`` lists it, so a run without its
summary line fails.

.. list-table::
   :header-rows: 1

   * - Term
     - Signal at 2b656cb
     - Signal at f79a002
     - Clock
     - Raw reset
   * - ``read_hold``
     - ``u_egr_axis.egr_hold_n``
     - ``u_egr_axis.egr_rst_n``
     - ``clk_egr``
     - ``rst_egr_n``

The run on the old RTL was ``python3 scripts/check_four_state.py
reset-traffic`` in a clone of f79a002's RTL with the new binding pointed at
``egr_rst_n``. It failed on every egress reset of ``egr_phases`` and
``dsp_phases``::

    reset hold read_hold: 9 changes judged, rst_egr_n asserted 4 times between clk_egr edges
    ERROR: ... u_read_hold_check: read_hold changed to 0 at 22053.295 ns, off a clk_egr edge (last at 22053.110 ns)
    ERROR: ... u_read_hold_check: read_hold changed to 0 at 31715.475 ns, off a clk_egr edge (last at 31714.550 ns)
    ...
    reset-traffic check: FAIL, 2 of 4 starts

.. list-table::
   :header-rows: 1

   * - Run of ``reset-traffic``
     - f79a002
     - 2b656cb
   * - ``egr_phases``
     - 4 errors on ``read_hold``
     - pass, 10 changes judged
   * - ``dsp_phases``
     - 4 errors on ``read_hold``
     - pass, 10 changes judged
   * - ``lnk_phases``, ``lnk_window``
     - pass
     - pass

In both versions each of the four blocks cut by a reset in ``egr_phases`` and
``dsp_phases`` was abandoned after 1,354 beats, and the bench saw the next
block whole. ``make checks-rtl`` and ``python3 tests/run_bench.py`` pass at both lane
counts on the RTL of f79fe17, which adds the egress assertions' mend.

Not checked: the check still sees only a simulation without delays, so it
shows where a term changes and not what a flop takes in its setup window.
