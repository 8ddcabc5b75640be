release-1: make signoff and make handoff from a clean checkout of abff863
=========================================================================

A fresh clone of commit abff863 with an empty build folder ran ``make
signoff`` and then ``make handoff`` once, at the default eight threads, while
CI (ci-flow-4) shared the machine for its first 50 minutes. ``make signoff``
built both levels from synthesis to GDS, ran the whole sign-off of the
partition and of the top, then the project's checks, and exited 2 after
6,809 s (113.5 minutes). ``make handoff`` exited 0 after 48 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Failed, or open under ``signoff/pending``
   * - sbc_port
     - SIGNOFF PASS
     - 29
     - none
   * - sbc_top
     - SIGNOFF FAIL
     - 24
     - failed: ir, record; open: slack, clocks, electrical, goals

Lines from the top's run::

    fail setup/func/SS: -0.042262 ns, u_egr_axis.egr_tdata[114]$_DFFE_PP_/QN to
         u_egr_axis.g_pair[2].odd_word[38]$_DFF_P_/SI; 23 of 16639 endpoints miss
    fail slew/func/SS: 6 pins over; worst hold46096/Y 0.4194 ns (at most 0.32)
    fail drop/VDD: 5.865 % (at most 2), 41.1 mV at u_port3 (521.208, 281.34)
    fail drop/VSS: 5.7516 % (at most 2), 40.3 mV at u_port2 (374.328, 275.94)
    fail port_skew/func/SS/clk_lnk: 0.18962 ns (at most 0.07407), credit_q[5]$_DFF_P_/CLK
         at 0.8085, mean 0.6189; 4 of 8 port registers over
    fail die_area_um2: 2.0202e+05 (at most 1.741e+05)
    fail cell_area_um2: 5248.8, recorded as 5040 (within 101)
    fail hold_slack_ns: 0.007113, recorded as -0.22722 (within 0.0148)

Hold is met at every corner in both modes, and DRC, LVS, routing, gatesim,
crossings, equivalence, levels and the grid pass at the top. The partition
passes with setup +21.1 ps, hold +8.9 ps (func) and +9.4 ps (shift), 0.89%
of drop, 38.5 ps of skew and 186.5 ps of insertion, and its outline is
17,193 um2 against 17,200.

Three causes stand behind the top's failures:

* The drop of 5.9% comes from the partitions' current, which the top's grid
  feeds only through its 0.576 um M9 straps and the M6-to-M9 stacks where
  they cross the partitions' pins. The runs of top-pdn-1 and top-grid-1 read
  1.5% to 2.2% because their drop checks ran without the partition's
  sign-off in the same folder, so the partitions drew no current: an
  ``--only bench,gatesim,power,ir`` run of that kind reads 110 mW for the
  whole top, against 662 mW here. Such a run with the M9 straps at half the
  pitch read 1.34%, which says nothing for the same reason, so that change
  was not taken.
* The setup miss lies on scan inputs in functional mode, which sign-off times
  and which the merged constraints of the layout's repair had left untimed.
  Commit b673d80 times them again (run fix-q1: -21.5 ps on 30 ends).
* The record check compares with ``runs/signoff.csv``, which held
  top-signoff-1's figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset, divided clocks (five starts and shift exit), scan mode, lanes
     - PASS
   * - scan shift through every chain, partition and flat top
     - PASS
   * - clock tree, flat
     - FAIL: clk_dsp insertion 751.4 ps and skew 330.3 ps, clk_lnk insertion
       822.3 ps and skew 340.8 ps at slow, between the credit registers
   * - flat timing, divided-clock netlist check
     - not run by ``make signoff``: make stopped at the clock-tree check
       (fixed in the Makefile since); run by hand on the same layout, see below

The two checks that make stopped before were then run by hand on the same
layout, in the release clone, with the same make targets:

* Flat timing (``make check-flat-timing``), FAIL-pending under
  ``flat_timing``. Three pairs miss: clk_dsp setup -25.1 ps on 21 ends in the
  corner-turn, egress to dsp setup -42.1 ps on the scan input above, and
  shift hold -23.3 ps at the fast corner on 15 ends from ``scan_in`` into
  the partitions' chains. The crossings between clk_dsp and clk_lnk, which
  missed by 238 ps on top-signoff-1, now meet setup by 96.6 ps and hold by
  71.3 ps.
* The divided-clock check on the routed netlists (``make
  check-div-sync-netlist``), PASS on five starts with shift exits.
* The clock-pair table (``make clock-pairs RUN=release-1 COMMIT=abff863``),
  FAIL on 3 of 68 entries, the pairs above. It is committed as
  ``doc/clock_pairs.rst``.

CI (``.ci/run``) passed from a clean clone of 8fc5d04, whose design is this
one, in ci-flow-4. What was not run: antenna, frozen, rebuilt and faults are
not applicable at the top, and the floorplan check, which reads the placed
DEF that ``make signoff`` does not write, ran in ci-flow-4 instead (SLVT
share 12.0% and 14.0%).

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, the netlists
with and without power pins, SPEF and both modes' SDC of both levels into
``build/handoff``. None of them is committed.
