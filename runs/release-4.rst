release-4: release 1.2, the outline of four rows of two
=======================================================

Release 1.2 is ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` in
a fresh clone of commit 2ab15c3 with an empty build folder, at the default
eight threads. It is the first release in the outline of four rows of two
beside a vertical spine (specification, Floorplan), with the write path's
remainder off its one-cycle path, the chains stitched after the clock tree
and the clock tree built to the new latency plan. The layouts before it are
in ``runs/outline-1.rst``; the release's layout is layout k there, and its
final netlist is the same file.

``make signoff`` exited 2 after 5,916 s (98.6 minutes), because the top's
sign-off failed, the project's clock-tree check failed and the flat timing
check read FAIL on its stale open row, and ``make handoff`` exited 0 after
37 s. The flows of both levels took about 11 minutes of it, the partition's
sign-off about 32 and the top's about 53.

Verdicts
--------

The partition is signed off. The top is not: its static drop and the port
skew of ``div_sync``'s registers failed, and neither was in the open list
when the run started, so the verdict is SIGNOFF FAIL. The open list after the
run lists both::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.2599 % (at most 2), 15.8 mV at clkbuf_leaf_13_clknet_trunk_clk_dsp_15 (172.152, 144.99)
          fail drop/VSS: 2.115 % (at most 2), 14.8 mV at clkbuf_memory_8 (129.438, 464.4)
    FAIL  clocks       18 of 19 items passed
          fail port_skew/func/SS/clk_dsp: 0.042817 ns (at most 0.037035), u_clk_ctrl.sync_q$_DFF_P_/CLK
               at 0.5918, mean 0.549; 2 of 2 port registers over
    SIGNOFF FAIL sbc_top (not signed off): 27 passed; failed: ir, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``sbc_port`` verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``sbc_top`` verdict
     - SIGNOFF OPEN, 27 passed (slack, goals open)
     - SIGNOFF FAIL, 27 passed (ir, clocks failed)
   * - Partition outline
     - 144.72 x 118.80 um
     - 118.80 x 144.72 um, 17,193 um2
   * - Die
     - 595.73 x 339.12 um, 202,023 um2
     - 295.92 x 587.52 um, 173,859 um2 (goal 174,100)
   * - Partition setup / hold
     - +22.0 / +2.4 ps
     - +13.9 / +8.1 ps (hold at FF)
   * - Top setup / hold
     - -21.5 / +2.9 ps
     - +12.8 / +11.3 ps (hold at FF)
   * - Top static drop, VDD / VSS
     - 1.86 / 1.47%
     - 2.26 / 2.12% (failed)
   * - Partition static drop
     - 0.72%
     - 0.67%
   * - Port skew, worst group
     - 71.4 ps of 74 (credit registers)
     - 42.8 ps of 37.0 (``div_sync``'s registers, failed)
   * - Sustained station rate
     - 1,272 Msample/s
     - 1,272 Msample/s

Both sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record`` in place of comparing them, so the record check reads N/A, and
the renewed file is committed after the run.

Project checks
--------------

``make checks-rtl`` passed (reset, div-sync, scan-mode, lanes, reset-alone
and reset-traffic), and so did the scan shift check at both levels. The
clock-tree check failed:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
   * - ``clk_dsp``
     - 601.2
     - 138.5
     - 400.2
     - 100.1
   * - ``clk_lnk``
     - 596.5
     - 72.4
     - 382.1
     - 51.4
   * - ``clk_egr``
     - 564.5
     - 47.4
     - 368.9
     - 24.3

Every crossing register is within 75.3 ps of its partner. Twelve pins of the
clock network are over 80 ps of slew at the slow corner, up to 191.3 ps at
the fan-out buffers behind the corner-turn's gates. The skew of ``clk_dsp``
was 95.0 ps on layout k with the partition netlist of the release before
(outline-1), so the new partition's own tree adds to it.

Flat timing met every pair in both modes (clk_dsp setup +10.6 ps at SS,
hold +11.3 ps at FF, shift hold +9.0 ps at FF), but the check failed,
because the open list still named ``flat_timing`` from layout k, where the
old partition netlist had read a shift hold miss. The row is removed after
the run.

Hold buffers, counted by ``make hold-buffers`` on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - ``sbc_top``, all
     - 9,501
     - 1,937
   * - ``sbc_top``, at scan inputs
     - 6,410
     - 187
   * - ``sbc_port``, all
     - 4,482 (scan-leaf-1's baseline)
     - 2,775
   * - ``sbc_port``, at scan inputs
     - 474 (scan-leaf-1's baseline)
     - 28

Not run or open
---------------

The drop was tried once more after the run with denser M9 straps, which read
higher (outline-1, layout l). The port skew of ``div_sync``'s registers was
not tried: their 30 ps plan offset dates from release 1.1's outline. CI was
not run on this commit before it landed.
