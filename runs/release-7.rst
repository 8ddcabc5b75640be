release-7: release 1.4, the egress reset copy on clk_egr
=========================================================

Release 1.4 changes the top's RTL and keeps release 1.3's layout.

* The egress FIFO's read side, the beat registers and ``egr_tvalid`` take the
  egress reset from a two-flop copy on ``clk_egr`` (``u_egr_hold``), and the
  reader's copy on ``dsp_clk`` (``u_egress_hold``) follows it. No register
  that the egress reset keeps samples the asynchronously asserted
  ``egr_rst_n`` any more. ``egr_tvalid`` falls at the second ``clk_egr`` edge
  of the reset (interface, Resets). The reset hold check binds the read
  side's term (reset-cases-4).
* The design's assertions stay off after a shift until their reset is seen
  again, and the egress ones from the raw reset's assertion. The new
  shift-restart check fails on the RTL of release 1.3 and passes now
  (shift-restart-1).

The top is laid out from release 1.3's netlist, and an ECO stage at the end
of the routing step puts ``u_egr_hold`` in and repairs hold once more, which
meets the shift hold to ``cfg_rdata[16]`` that release 1.3 left open in the
flow check and in flat timing (eco-egress-1). The partition's RTL changed in
its assertions only, and its netlist and layout are release 1.3's byte for
byte.

Run
---

One whole run of ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit cfc60c9, with an empty build folder, at the default eight threads,
while CI ran beside it at low priority. It took 3,729 s (62 minutes) and
exited 2, because the project's clock-tree check failed as before and the
flat timing check failed on ``signoff/pending``, which still listed
``flat_timing`` while no slack was negative. The row is gone since. The top's
final DEF and netlist are byte for byte those of the trial in eco-egress-1.

Verdicts
--------

::

    SIGNOFF PASS sbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``sbc_port`` verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``sbc_top`` verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Partition setup / hold (FF)
     - +20.7 / +9.7 ps
     - +20.7 / +9.7 ps
   * - Top setup / hold (FF)
     - +17.8 / +9.4 ps
     - +17.8 / +9.4 ps
   * - Sign-off, output hold of ``cfg_rdata[16]``, shift, FF
     - +46.7 ps
     - +76.3 ps
   * - Flow check, hold at FF
     - -4.1 ps (FAIL-pending)
     - +11.1 ps (PASS)
   * - Flat timing, shift hold at FF
     - -1.1 ps
     - +9.4 ps
   * - Clock pairs met
     - 67 of 68
     - 68 of 68
   * - Top static drop, VDD / VSS
     - 1.21 / 1.16%
     - 1.21 / 1.16%
   * - Mutants caught, partition / top
     - 100 / 96.7%
     - 100 / 96.7%
   * - Lines / branches, partition
     - 99.7 / 99.5%
     - 99.1 / 99.1%
   * - Lines / branches, top
     - 99.6 / 99.5%
     - 99.2 / 99.2%
   * - Top hold buffers (at scan inputs alone)
     - 3,022 (211)
     - 3,036 (211)
   * - Logic cells as placed, partition / top / block
     - 31,294 / 32,379 / 282,731
     - 31,294 / 32,397 / 282,749

Coverage fell by a few tenths because the assertions' new branches on
``scan_en`` in ``sbc_port`` and ``win_rd`` are counted, and the testbench holds
``scan_en`` at 0. They are two of the four lines that the partition's run
lists as uncovered, and the top's run lists the same four and one line of
``rel_seq``.

Project checks
--------------

``make checks-rtl`` passed: reset, div-sync, scan-mode, shift-restart (8
starts), lanes, reset-alone (8 starts) and reset-traffic (4 starts). The scan
shift check passed at both levels, and so did the netlist's div-sync check.
Flat timing met every pair (clk_dsp setup +13.7 ps at SS, hold +9.4 ps at
FF, shift hold +9.4 ps at FF), and ``make clock-pairs RUN=release-7
COMMIT=cfc60c9`` passed with all 68 entries met.

The clock-tree check failed as in release 1.3: clk_dsp's skew is 127.8 ps
against 120 at SS, and 16 clock pins are over 80 ps, up to 176.9 ps at the
first buffers of the corner-turn's block gate (``u_ctb__2837``). Insertion
meets (clk_dsp 618.2 ps, clk_lnk 600.4 ps, clk_egr 604.4 ps at SS), and the
crossing registers met at 62.5 ps at worst. The new crossing of
``u_egr_hold`` into ``u_egress_hold`` reads 52.5 ps at SS.

Other runs
----------

``make clock-pairs``, ``make hold-buffers``, ``make cell-table``, ``make
handoff``, ``make integration-tables RUN=release-7`` and ``make pictures``
ran in the release's clone after the sign-off, and their files are
committed. The routed picture was reduced to 1,200 pixels with ImageMagick.

CI (``.ci/run`` with an empty HOME) first stopped on 45a69c6 at the top's
first layout stage, which now needs the partition's views without the top's
own synthesis to bring them in (a5da2ee mends it), and then passed on
a5da2ee in 1,728 s (29 minutes), with both levels' flow checks passing and
the top's own area at 58.9% placed. It passed again on 6a3e7da, which
records this release, in 1,842 s (31 minutes).

Not run: sign-off at ``LANES`` = 2 (the bench runs both lane counts in
``tests/run_bench.py``).
