release-9: release 1.6, the top's clock nets held to a reach
=============================================================

Release 1.6 has the RTL of release 1.5. The flow gives the top's clock nets
repeaters until no load stands beyond a reach of its driver, keeps the
trunk's wires at three times the layer's width, gives the channel's piece of
rows its rows and supplies back, and moves the own area's M6 straps so that
both supplies cross the channel (clock-reach-1). The flow check holds each
routed level to the slew, capacitance and fanout limits, and the scan-mode
check holds the RTL's scan outputs at 0. The partition's netlist and layout
are release 1.5's byte for byte, and so is the top's netlist from synthesis.

Run
---

One whole run of ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 027087b, with an empty build folder, at the default eight threads,
while CI ran beside it at low priority. It started at 16:40 and its log was
last written at 17:38, 58 minutes later; the log holds no make error, but the
exit status was not kept. The top's final DEF is byte for byte that of run f
of clock-reach-1.

Verdicts
--------

::

    SIGNOFF PASS sbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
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
     - +16.3 / +7.0 ps
     - +12.2 / +12.1 ps (``u_ctb.g_mem[3]``'s write data; ``u_xport_acc.pair_q[0][15]``'s scan input)
   * - Flow check, setup at SS / hold at FF
     - +13.7 / +13.1 ps
     - +20.9 / +12.4 ps (CI's clone, no limit violated)
   * - Flat timing, clk_dsp setup at SS / hold at FF, function and shift
     - +16.1 / +11.3 and +7.0 ps
     - +12.5 / +11.3 and +11.3 ps
   * - Clock pairs met
     - 68 of 68
     - 68 of 68
   * - Clock tree: clk_dsp insertion / skew, SS
     - 647.0 / 130.9 ps (failed)
     - 590.1 / 105.5 ps
   * - Clock pins over 80 ps, SS / FF
     - 19 / 7, up to 176.0 ps
     - 0 / 0, 76.3 ps at worst
   * - Crossing registers, worst skew
     - 36.7 ps
     - 62.0 ps (``u_clk_ctrl.u_egress_hold.stage2`` to ``egr_tdata[27]``)
   * - Top static drop, VDD / VSS
     - 1.49 / 1.35%
     - 1.35 / 1.32%
   * - ``div_sync`` port skew, SS
     - 19.1 ps of 37.0
     - 9.3 ps of 37.0
   * - Top power on the workload, TT
     - 664.0 mW
     - 664.0 mW
   * - Mutants caught, partition / top
     - 100 / 96.7%
     - 100 / 96.7%
   * - Lines / branches, top
     - 99.2 / 99.2%
     - 99.2 / 99.2%
   * - Top hold buffers (at scan inputs alone)
     - 3,127 (242)
     - 2,009 (243)
   * - Logic cells, partition / top / block
     - 31,294 / 33,997 / 284,349
     - 31,294 / 31,513 / 281,865
   * - SLVT share of the top's own cells
     - 27.8%
     - 23.5%
   * - Top's own area placed
     - 59.2%
     - 59.2%

Project checks
--------------

``make checks-rtl`` passed: reset, div-sync, scan-mode (with the scan
outputs judged), shift-restart (8 starts), lanes, reset-alone (8 starts) and
reset-traffic (4 starts). The scan shift check passed at both levels, and so
did the netlist's div-sync check (5 starts). Flat timing met every pair, and
``make clock-pairs RUN=release-9 COMMIT=027087b`` passed with all 68 entries
met.

The clock-tree check passed for the first time in this outline: clk_dsp
590.1 ps of insertion and 105.5 ps of skew, clk_lnk 566.0 and 61.8 ps,
clk_egr 585.9 and 51.5 ps at SS; the crossing registers at 62.0 ps at worst;
no clock pin over 80 ps in either mode at either corner, 76.3 ps at worst at
SS and 57.5 ps at FF. Sign-off's clock check read 38.7 ps at the register
clock pins at TT against its 60. The ``clock_insertion`` row leaves
``signoff/pending``.

Other runs
----------

``make clock-pairs``, ``make hold-buffers``, ``make cell-table``, ``make
handoff``, ``make integration-tables RUN=release-9`` and ``make pictures``
ran in the release's clone after the sign-off, and their files are
committed. The routed picture was reduced to 1,200 pixels with ImageMagick.

CI (``.ci/run`` with an empty HOME) ran on 027087b beside this run, at low
priority, for 34 minutes; its log ends with the floorplan check, holds no
make error and shows both levels' flow checks (with the new limit check) and
equivalence passing, but its exit status was not kept. CI on 7ffb4ce, which
records this release, exited 0 after 1,925 s (32 minutes), alone on the
machine at low priority, with the same checks passing.

Not run: sign-off at ``LANES`` = 2 (the bench runs both lane counts in
``tests/run_bench.py``).
