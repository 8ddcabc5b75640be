release-8: release 1.5, the top laid out from the netlist of its RTL
====================================================================

Release 1.5 has the RTL of release 1.4. Make lays both levels out from the
netlists that synthesis makes from the RTL: the committed netlist of release
1.3 and the egress patch after routing are gone, and the netlist from the RTL
holds ``u_egr_hold``. The flow places the spine's registers in the south end
with the late counters, and the routed repair keeps 20 ps of setup margin
(layout-rtl-1). The partition's netlist and layout are release 1.4's byte for
byte.

Run
---

One whole run of ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 6fb18ed, with an empty build folder, at the default eight threads,
while CI ran beside it at low priority. It took 3,743 s (62 minutes) and exited 2,
because the project's clock-tree check failed as before. The top's final DEF
and netlist are byte for byte those of run c of layout-rtl-1.

Verdicts
--------

::

    SIGNOFF PASS sbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``. The
``frozen`` check does not apply, since no ECO is made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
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
     - +16.3 / +7.0 ps (shift, ``u_cfg_port.reg_wdata[21]``)
   * - Flow check, setup at SS / hold at FF
     - +12.2 / +11.1 ps
     - +13.7 / +13.1 ps
   * - Flat timing, clk_dsp setup at SS / hold at FF, function and shift
     - +13.7 / +9.4 ps
     - +16.1 / +11.3 and +7.0 ps
   * - Clock pairs met
     - 68 of 68
     - 68 of 68
   * - Top static drop, VDD / VSS
     - 1.21 / 1.16%
     - 1.49 / 1.35%
   * - ``div_sync`` port skew, SS
     - 0.8 ps of 37.0
     - 19.1 ps of 37.0
   * - Top power on the workload, TT
     - 663.8 mW
     - 664.0 mW
   * - Mutants caught, partition / top
     - 100 / 96.7%
     - 100 / 96.7%
   * - Lines / branches, top
     - 99.2 / 99.2%
     - 99.2 / 99.2%
   * - Top hold buffers (at scan inputs alone)
     - 3,036 (211)
     - 3,127 (242)
   * - Logic cells, partition / top / block
     - 31,294 / 32,397 / 282,749
     - 31,294 / 33,997 / 284,349
   * - SLVT share of the top's own cells
     - 26.4%
     - 27.8%
   * - Top's own area placed
     - 58.9%
     - 59.2%

Project checks
--------------

``make checks-rtl`` passed: reset, div-sync, scan-mode, shift-restart (8
starts), lanes, reset-alone (8 starts) and reset-traffic (4 starts). The
reset hold check judged the read side's term ``read_hold`` in the runs of
both of the last two and passed. The scan shift check passed at both levels,
and so did the netlist's div-sync check (5 starts). Flat timing met every pair (clk_dsp setup +16.1 ps at SS,
hold +11.3 ps at FF, shift hold +7.0 ps at FF), and ``make clock-pairs
RUN=release-8 COMMIT=6fb18ed`` passed with all 68 entries met; its shift
hold at FF is +7.0 ps, from ``u_cfg_port.held_wdata[21]`` to
``reg_wdata[21]``.

The clock-tree check failed as in release 1.4: clk_dsp's skew is 130.9 ps
against 120 at SS, from the late counters (``u_late_cnt.g_tile[15].value[8]``,
early) to ``u_ctb.rd_gap`` (late), and 19 clock pins are over 80 ps, up to
176.0 ps at the first buffers of the corner-turn's block gate
(``u_ctb__2837``). Insertion meets (clk_dsp 647.0 ps, clk_lnk 600.7 ps,
clk_egr 586.4 ps at SS), and the crossing registers met at 36.7 ps at worst.

Other runs
----------

``make clock-pairs``, ``make hold-buffers``, ``make cell-table``, ``make
handoff``, ``make integration-tables RUN=release-8`` and ``make pictures``
ran in the release's clone after the sign-off, and their files are
committed. The routed picture was reduced to 1,200 pixels with ImageMagick.
The top's west pins within the channel stand in another order than in
release 1.4, as the pin table shows.

CI (``.ci/run`` with an empty HOME) passed on 6fb18ed in 2,036 s (34
minutes), beside this run, with both levels' flow checks and equivalence
passing and the top's own area at 59.2% placed. It passed again on 3e940cf,
which records this release, in 1,883 s (31 minutes).

Not run: sign-off at ``LANES`` = 2 (the bench runs both lane counts in
``tests/run_bench.py``).
