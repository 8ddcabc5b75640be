release-5: release 1.2.1, the own area's grid and div_sync's registers
=====================================================================

Release 1.2.1 is release 1.2's outline with the changes of top-grid-2: M5
pairs 0.312 um wide in the middle of the logic strips, ``div_sync``'s
registers planned at the clock target, the port budgets read again on the
routed wires and hold buffers removed below 25 ps of setup. It also carries
the bench's run ``first`` and the held-word check of the register port
(design review, B1 and B3), the scan port buffers joined to the supply at
the clock-tree stage, and the partition's credit pin in the floorplan check.

It was built in two steps, because the first found a fault of the GDS merge:

1. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 2c0c1e3
   with an empty build folder, at the default eight threads. It exited
   2 after 7,656 s (128 minutes, on a machine that also ran CI and trial layouts). The partition was signed off. The top failed LVS
   alone: ``gds/cells: 1 cells differ between the GDS and the database:
   sbc_port is not drawn as in its library``.
2. The merge had joined the top's generated via ``VIA45_1_2_58_58``, whose
   landings follow the 0.312 um M5 straps, with the partition's cell of that
   name, so the partition's vias were drawn with the top's larger landings.
   Commit 0941081 renames the top's vias in its final DEF before the merge.
   In a fresh clone of 0941081, with the first step's build folder copied
   in, ``make top-final`` ran the final stage and the GDS merge again from
   the same routed database, and ``signoff run signoff/sbc_top.toml
   --record`` ran the top's sign-off again. Its first run there met the same
   time-out on the same audit, since DRC and the project's checks of step 1
   ran beside it. Commit 7f483d1 gives the top's sign-off a patience of 4,
   and the run was repeated at that commit (3,229 s).

The top's routed database and netlist are those of step 1, and the trial
layout of top-grid-2 with the same settings had the same final netlist,
byte for byte. The project's checks on the layout (``make checks-layout``)
ran in step 1 on its parasitics, which step 2 does not change.

Verdicts
--------

The partition is signed off. The top is not. Its last whole run, at 7f483d1,
passed 28 checks, among them slack, ir, clocks, DRC, LVS, crossings,
equivalence and both goals, and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
          fail sbc_port: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sbc_top (not signed off): 28 passed; failed: levels

The partition's own sign-off was in step 1's build, which step 2 did not
carry. With that run copied beside it, ``signoff run --only levels`` passed.
For the same reason the run counted no power for the partitions, so its
``power_mw`` of 111.2 mW in ``runs/signoff.csv`` leaves them out (659.3 mW
in step 1). The drop, 1.49% (VDD) and 1.50% (VSS), is the same in both steps.
A whole ``make signoff`` from a clean checkout is still to be run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - ``sbc_port`` verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``sbc_top`` verdict
     - SIGNOFF FAIL, 27 passed (ir, clocks failed)
     - SIGNOFF FAIL, 28 passed (levels failed)
   * - Partition setup / hold
     - +13.9 / +8.1 ps (hold at FF)
     - +13.9 / +8.1 ps, the same layout
   * - Top setup / hold
     - +12.8 / +11.3 ps (hold at FF)
     - +3.4 / +11.9 ps (hold at FF)
   * - ``div_sync`` setup at SS
     - +15.7 ps
     - +27.7 ps
   * - Top static drop, VDD / VSS
     - 2.26 / 2.12% (failed)
     - 1.49 / 1.50%
   * - Port skew, ``div_sync``'s registers at SS
     - 42.8 ps of 37.0 (failed)
     - 33.3 ps of 37.0
   * - Flat ``clk_dsp`` insertion / skew, SS
     - 601.2 / 138.5 ps
     - 649.0 / 191.7 ps
   * - Clock pins over 80 ps of slew, SS
     - 12, up to 191.3 ps
     - 24, up to 284.6 ps
   * - Top hold buffers (at scan inputs)
     - 1,937 (187)
     - 2,991 (193)
   * - Top logic cells as placed
     - 31,194
     - 31,687
   * - Sustained station rate
     - 1,272 Msample/s
     - 1,272 Msample/s

Both sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record``, so the record check reads N/A, and the renewed file is
committed after the run.

Project checks
--------------

``make checks-rtl`` passed (reset, div-sync, scan-mode, lanes, reset-alone
and reset-traffic, the last two with the held-word check bound in), and so
did the scan shift check at both levels, the netlist's div-sync check and
flat timing in both modes (clk_dsp setup +3.3 ps at SS, hold +11.7 ps at FF,
shift hold +3.3 ps at FF). The clock-tree check failed:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
   * - ``clk_dsp``
     - 649.0
     - 191.7
     - 451.1
     - 153.8
   * - ``clk_lnk``
     - 590.3
     - 71.5
     - 392.1
     - 57.7
   * - ``clk_egr``
     - 566.9
     - 31.6
     - 375.6
     - 21.0

The latest ``clk_dsp`` registers are ``u_ctb.block_stamp``, behind the
corner-turn's block gate, at 649.0 ps, and the leaf buffers of that gate's
tree see up to 284.6 ps of slew on their inputs. At the clock-tree stage the
same layout read 115.9 ps of skew and two pins just over 80 ps
(``runs/top-grid-2.rst``), so routing added most of it on that gate's long
wires. The earliest sinks are the partitions' banks, at 457.3 ps.

Not run or open
---------------

* The clock-tree check (``clock_insertion`` in the open list).
* The usable arrival spread (``arrival_spread``), unchanged.
* The partition's timing views, the top's abstract and the integration
  tables were not made again (``make handoff`` and ``make integration-tables``
  were not run), so ``doc/generated/pins.inc``, ``clocks.inc`` and
  ``power.inc`` and the clock-pair table still give release 1.2. Flat timing,
  which times every pair, passed.
* CI was run on commit 848ffa2, the code of step 1 with the floorplan check
  still reading the credit pin as an outer pin. Every step passed but that
  check, which then failed on the partition's ``ing_credit``. Commit 68a1482
  corrects the check, and CI then exited 0 in 69.5 minutes on c1f05fc, run
  at low priority beside the top's sign-off.
