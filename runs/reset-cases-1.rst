reset-cases-1: each reset alone from a random start, and resets released in mid-traffic
=========================================================================================

Two reset scenarios of the testbench's table had no run: each reset alone
from a random start state, and ``rst_egr_n``, ``rst_dsp_n`` or ``rst_lnk_n``
released in each ``clk_dsp`` cycle of the slower clock while a block or a
packet moves. The cases ``alone``, ``egr_phases``, ``dsp_phases`` and
``lnk_phases`` were written for them, and ``make check-reset-alone`` and
``make check-reset-traffic`` run them in the simulator of the four-state
checks at ``LANES`` = 4. The RTL is that of main at 9becc7d, unchanged. The
runs below are at commit c2c14fd, with the changed sources given to
``scripts/check_four_state.py`` by ``--replace`` from copies under
``build/mutants/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Result
   * - ``make check-reset-alone``
     - as committed
     - PASS, 8 of 8 starts, 93 s
   * - ``make check-reset-traffic``
     - as committed
     - PASS, 3 of 3 runs, 43 s
   * - reset-alone
     - ``clk_ctrl`` whose egress reset leaves out ``rst_dsp_n``
     - FAIL, 2 of 8 starts (unknown, orders ``dlec`` and ``cdle``)
   * - reset-alone
     - ``lnk_rx`` whose ``rst_lnk_n`` keeps the credits still to grant
     - FAIL, 8 of 8 starts
   * - reset-traffic
     - ``clk_ctrl`` whose egress reset leaves out ``rst_dsp_n``
     - FAIL, ``dsp_phases``
   * - reset-traffic
     - ``lnk_rx`` whose ``rst_lnk_n`` keeps the packet in progress
     - FAIL, ``lnk_phases``
   * - reset-traffic
     - ``clk_ctrl`` whose dsp-side egress reset is synchronized from the raw reset
     - FAIL, all three runs, from power-up on (run before 3b593de was final,
       whose last change touches only the alone start)

Some lines of the failing runs::

    ERROR at 222.0 ns: control output unknown: credits 00000000 egr_tvalid 0 egr_tlast 0 egr_tuser xxxxxxxx cfg_ack 0
    ERROR at 226.4 ns: control output unknown: credits xxxxxxxx egr_tvalid 0 egr_tlast 0 egr_tuser 00000000 cfg_ack 0
    ERROR at 18110.0 ns: register 1041 read 00000000, expected 00000001 (mask ffffffff)
    ERROR at 22061.6 ns: egr_tvalid 1 in egress or dsp reset
    ERROR at 31930.0 ns: register 1043 read 00000002, expected 00000000 (mask ffffffff)
    ERROR: rtl/top/egr_axis.sv:206: egr_phase off the egr_clk edges

With the egress reset that leaves out ``rst_dsp_n``, the existing ``clocks``
run, whose releases meet an idle egress, still passes, and ``dsp_phases``
fails at its first reset because beats are still in the egress FIFO. The
``resets`` run fails too. The mutant's random starts pass, because the random
egress state has drained before the first reset alone, so only the unknown
starts in which ``rst_dsp_n`` precedes ``rst_egr_n`` show it.

Findings
--------

No run on the committed RTL failed. In the random starts of ``alone`` the
design's own assertions fire on the start state (21 to 444 errors a start),
and each stopped before the reset of its own domain, the last at 179.4 ns.
They are reported as notes and not counted. The flags that hold these
assertions off until the first reset keep their initial 0 in a random start,
but a reset synchronizer whose random state reads as asserted for a cycle sets
them, so the assertions then judge a domain that was never reset.

Two changed copies passed every run, each of the old and the new, and
remain open: ``rst_sync`` of ``rst_lnk_n`` in ``sbc_port`` clocked by
``clk_dsp`` instead of ``clk_lnk``, and the flush registers of ``sbc_port``
no longer following every edge during ``rst_lnk_n``. A zero-delay run can't
tell at which ``clk_dsp`` edge a synchronizer releases, so only the
crossing and timing checks can show these.

Not run: the ``LANES`` = 2 copies of the four cases, the four cases in
Verilator, and the netlists.
