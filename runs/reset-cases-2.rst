reset-cases-2: the partition's clk_lnk resets, checked inside the partition
===========================================================================

Two changed copies of ``sbc_port`` passed every run of reset-cases-1. In the
first, ``u_rst_lnk`` synchronizes ``rst_lnk_n`` on ``clk_dsp`` instead of
``clk_lnk``. In the second, the release, slot and flush registers for
``clk_lnk`` load only in the first half of a ``clk_lnk`` cycle and no longer
follow every edge while ``rst_lnk_n`` is asserted, so they keep the values
that they had when the reset began. The first ends the receiver's reset one
``clk_lnk`` edge early or between two ``clk_lnk`` edges, against the rule that
a reset ends on the clock of its own domain. The second hands the receiver a
slot that can be a release old, or unknown after power-up.

Neither shows at the ports in a simulation without delays. The receiver
grants its first credit at the first ``clk_lnk`` edge after its reset, and
takes a word only once the credit has been seen, so it can claim no header
before the fourth edge (the fifth in these runs). The stale release and slot
reach it at the first two edges, and a flush made from them at the third,
when nothing has been claimed. The new ``lnk_window`` run confirms this: with
either copy every block, late count and port counter compares (``2 blocks
checked, 0 errors``).

The fix is a check bound into every partition by the reset-alone and
reset-traffic checks (``tests/checks/lnk_reset_check.sv``). Each ``clk_lnk``
reset synchronizer, of ``rst_lnk_n`` and of ``rst_dsp_n`` on ``clk_lnk``, must
release on the second ``clk_lnk`` rising edge at the partition's pin after its
raw reset ends, as the specification's Resets section requires. Once out of
its reset, the receiver must check headers against a slot that the partition's
``rel_slot`` held in the last eight ``clk_dsp`` edges, because the
specification's header check is made against the next slot to be released.
The second check needs a change of ``rel_slot`` during the reset, or an
unknown start. ``lnk_window`` (``rst_lnk_n`` alone for 50 ns across a release,
with three committed slots of every tile in the window, once in each
``clk_dsp`` cycle of ``clk_lnk``) gives it one, and fails unless port 0's
receiver saw ``rel_slot`` change in two resets. The RTL is unchanged. The
runs below are at commit df04731, with the changed copies under
``build/mutants/`` given to ``scripts/check_four_state.py`` by ``--replace``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - reset-cases-1
     - Now
   * - ``make check-reset-traffic``
     - as committed
     - PASS, 3 of 3 runs
     - PASS, 4 of 4 runs, 50.7 s
   * - ``make check-reset-alone``
     - as committed
     - PASS, 8 of 8 starts
     - PASS, 8 of 8 starts, 151.3 s
   * - reset-traffic
     - ``rst_sync`` of ``rst_lnk_n`` on ``clk_dsp``
     - PASS
     - FAIL, 4 of 4 runs
   * - reset-alone
     - ``rst_sync`` of ``rst_lnk_n`` on ``clk_dsp``
     - PASS
     - FAIL, 8 of 8 starts
   * - reset-traffic
     - flush registers that stop following ``rst_lnk_n``
     - PASS
     - FAIL, 4 of 4 runs
   * - reset-alone
     - flush registers that stop following ``rst_lnk_n``
     - PASS
     - FAIL, 3 of 8 starts (unknown, orders ``dlec``, ``ecdl`` and ``cdle``)

The times are at load average about 6. The same checks took 67 s and 99 s on
a quieter machine just before the commit, with the same sources.

Some lines of the failing runs::

    ERROR: tests/checks/lnk_reset_check.sv:58: port 0: synchronizer of rst_lnk_n released on clk_lnk edge 1 after the reset ended, not 2
    ERROR: tests/checks/lnk_reset_check.sv:55: port 0: synchronizer of rst_lnk_n released at 222.370 ns, off a clk_lnk edge (last at 221.630 ns)
    ERROR: tests/checks/lnk_reset_check.sv:105: port 0: receiver judges headers against slot x at 125.430 ns, rel_slot is 0
    ERROR: tests/checks/lnk_reset_check.sv:105: port 0: receiver judges headers against slot 4848511 at 11527.350 ns, rel_slot is 4848512

The synchronizer on ``clk_dsp`` fails from the power-up reset on, released
one ``clk_lnk`` edge early when the second ``clk_dsp`` edge is a ``clk_lnk``
edge, and between two ``clk_lnk`` edges otherwise. The flush registers fail
wherever the receiver's reset ends after ``rst_dsp_n`` has been applied and
before they were loaded from a known state. That is every power-up run, and
the unknown starts of ``alone`` in which ``rst_lnk_n`` comes after
``rst_dsp_n``. The random starts pass, because their registers start known
and no release falls into their ``rst_lnk_n``. Only ``lnk_window`` fails them
from a known state, on the last line above.

Both changed copies also fail ``lnk_window`` in Verilator with the check
bound (the same first lines, each run stopped at its first ``$error``), and
the committed RTL passes ``lnk_window`` and ``lnk_phases`` there with the
check bound (``BENCH PASS``, 4.0 s and 3.7 s).

No file that sign-off's bench runs has changed, because the check reads
inside the design, which that bench must not do. Its bench check still passes
(``signoff run signoff/sbc_port.toml --only bench``: ``PASS bench 14 of 14
items passed, 46 s``). For the same reason sign-off's mutant check, which runs
that bench, would still miss both faults if it drew them.

Not run: the ``LANES`` = 2 copies of the five cases, the netlists, and
sign-off's mutant check.
