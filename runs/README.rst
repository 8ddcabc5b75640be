Runs
====

Each row is one run of the flow from committed files, in a clean clone at the
commit given. Timing is at the slow corner with placement parasitics unless
the stage says otherwise, in ps, for clk_dsp, the binding clock. Hold is the
worst hold slack that the stage reports before the clock tree, where it means
little. Area is standard-cell area without the memories.

RTL freeze
----------

The RTL of both levels is frozen at commit 48b869e. The changes of the
first full pass before it each came from a report: the second div_sync
register from the dividers' setup after the clock tree (top-route-3), and the
assertions that wait for the first reset from sign-off's gate-level runs
(port-signoff-2, top-signoff-1). The outlines at freeze are the partition's
144.72 x 118.80 um, which its 62% target gives on port-signoff-2's layout (62%
of its core), and the die's 595.73 x 339.12 um. At 60% the top's own logic and
memories would need about 36,500 um2 of own area, against the 64,481 um2 that
the partition rows and the 97 um spine leave (34.0% used, top-signoff-1), so
the die is set by the partitions and the memory row, not by the top's own
target.

Two changes went into the RTL after the freeze, each with its report. The
divided clocks are gated from the clk_dsp distribution at each partition's
clock pins (``clk_tap``), because flat timing on top-signoff-1 had clk_lnk
reach the partitions up to 279 ps after clk_dsp and missed lnk to dsp setup
by 238 ps (top-clock-1, and the review in the design review's Findings on the
gated divided clocks). The egress unit's phase assertions are off in scan
mode, where they fired on every scan_clk cycle (design review, M2). The
partition's RTL is unchanged.

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - port-place-1
     - 8c6b8fa
     - sbc_port
     - placed
     - 25,389
     - -48.7
     - -870
     - n/a
     - n/a
     - n/a
     - 3,670
     - 61%
   * - top-place-1
     - 8c6b8fa
     - sbc_top
     - placed
     - 16,401
     - -485
     - -7,527
     - n/a
     - n/a
     - n/a
     - 2,794
     - 57.3%
   * - port-route-1
     - 504d96b
     - sbc_port
     - routed, GDS, views
     - 30,720
     - +11.4
     - 0
     - -0.4 (fast)
     - 6 edges
     - 0
     - n/a
     - 61%
   * - top-place-2
     - 1351edc
     - sbc_top
     - placed
     - n/a
     - -59.0
     - -105.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-cts-1
     - 3a7cb39
     - sbc_top
     - clock tree; global route failed
     - 34,284
     - -128
     - -7,987
     - -222 (slow)
     - failed
     - n/a
     - n/a
     - n/a
   * - port-signoff-1
     - 504d96b layout
     - sbc_port
     - whole sign-off
     - 25,371 synthesized
     - met
     - 0
     - -0.4 (func, FF)
     - n/a
     - 0
     - n/a
     - 61%
   * - port-route-2
     - 635d04a
     - sbc_port
     - routed, GDS, views
     - 31,487
     - +14.0
     - 0
     - +6.5 (fast)
     - 0
     - 0
     - n/a
     - 62%
   * - top-route-1
     - 635d04a
     - sbc_top
     - routed, GDS
     - 35,707
     - -57.6
     - -907.2
     - -30.1 (fast)
     - 2 edges
     - 16
     - n/a
     - 33.0%
   * - port-route-3
     - 2b08e29
     - sbc_port
     - routed, GDS, views; equiv, structure, electrical, slack
     - 31,930
     - +15.2
     - 0
     - +4.9 (fast)
     - 5 edges
     - 0
     - n/a
     - 62%
   * - top-route-2
     - a79a6c6
     - sbc_top
     - clock tree; global route failed
     - n/a
     - -10.2 (tree)
     - -15.7
     - -182.4 (fast, tree)
     - 358 edges
     - n/a
     - n/a
     - n/a
   * - bench-1
     - 24024e0
     - both
     - testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-flow-1
     - ee16f86
     - both
     - partition routed, top to the clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - failed (top)
     - 0 (partition)
     - n/a
     - 59.7%, 33.3%
   * - ci-flow-2
     - 7d127ee
     - both
     - partition final, top routed; flow check and equivalence
     - 31,922, 36,688
     - +15.2, -41.4
     - 0, -619.2
     - +4.9, -1.7 (fast)
     - n/a
     - 0, 0
     - n/a
     - n/a
   * - top-route-3
     - 9b746d1
     - sbc_top
     - routed, GDS (main checkout; the same layout from a fresh clone of 11910dc)
     - 36,688
     - -41.4 (routed)
     - -619.2
     - -1.7 (fast, routed)
     - 4 edges
     - 0
     - 5,040
     - 34.0%
   * - port-signoff-2
     - 1b0f4af layout, 9b746d1 RTL; again at 11910dc
     - sbc_port
     - whole sign-off, SIGNOFF PASS
     - 25,458 synthesized
     - +21.1
     - 0
     - +8.9 (func, FF)
     - n/a
     - 0
     - 4,564
     - 62%
   * - top-signoff-1
     - 9b746d1 layout
     - sbc_top
     - whole sign-off, SIGNOFF FAIL (8 checks)
     - 17,488 synthesized
     - -31.1
     - n/a
     - -227 (shift, SS)
     - n/a
     - 0
     - 5,040
     - n/a
   * - top-pdn-1
     - 0958989
     - sbc_top
     - routed, GDS; grid, ir (and drc on try 1)
     - n/a
     - -68.7 (routed)
     - -97.5
     - -8.2 (fast, routed)
     - n/a
     - 0
     - n/a
     - n/a
   * - ci-flow-3
     - 440e7ff
     - both
     - the whole CI, routed at both levels
     - n/a
     - -21.5 / +30.1 (placed)
     - -44.2 / 0
     - n/a
     - n/a
     - 0 / 0
     - n/a
     - 59.7%, 32.9% (placed)
   * - top-grid-1
     - 5fd0062
     - sbc_top
     - routed, GDS; ir and grid, drc on 59 of 408 windows
     - n/a
     - -74.6 (routed)
     - -1,170.0
     - -3.1 (fast, routed)
     - n/a
     - 0
     - n/a
     - n/a
   * - top-clock-1
     - 98a9de8 to e10014c
     - sbc_top
     - routed, seven layouts; slack, clocks and electrical on dc0742e
     - n/a
     - +6.4 to -91.9 (routed)
     - 0 to -2,307
     - -2.0 to -71.6 (fast, routed)
     - n/a
     - 0
     - n/a
     - n/a
   * - ci-flow-4
     - 8fc5d04
     - both
     - the whole CI, routed at both levels
     - n/a
     - -23.8 (top, routed)
     - -238.0
     - met (routed)
     - n/a
     - 0 / 0
     - n/a
     - 59.7%, 32.9% (placed)
   * - release-1
     - abff863
     - both
     - make signoff and make handoff from a clean checkout
     - 25,458 / 17,797 synthesized
     - +21.1 / -42.3
     - 0 / -218.5
     - met / met
     - n/a
     - 0 / 0
     - 4,564 / 5,249
     - 61.8% / 79.2% of the core, partitions and memories included
   * - fix-q1
     - b673d80
     - sbc_top
     - routed; sign-off's slack and electrical (``--only``)
     - n/a
     - -21.5
     - -189.0
     - met
     - n/a
     - 0
     - n/a
     - n/a
   * - ci-flow-5
     - 1f59fcd
     - both
     - the whole CI, routed at both levels
     - n/a
     - -17.0 (top, routed)
     - -149.5
     - met (routed)
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - reset-cases-1
     - c2c14fd
     - sbc_top
     - testbench reset runs and changed copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - reset-cases-2
     - df04731
     - sbc_top
     - testbench reset runs with the partition check bound, and changed copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-close-1
     - beaadbf to c7551ef
     - sbc_top
     - routed, seven layouts; sign-off's slack, electrical, clocks and drop on four (``--only``)
     - n/a
     - +2.9 to -42.2 (routed)
     - 0 to -249.4
     - +9.0 to +13.2 (fast, routed)
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-2
     - b7e3589
     - both
     - make signoff (with ``--record``) and make handoff from a clean checkout
     - 25,458 / 17,797 synthesized
     - +21.1 / -21.6
     - 0 / -232.2
     - met / met
     - n/a
     - 0 / 0
     - 4,564 / 5,346
     - 61.8% / 79.2% of the core, partitions and memories included
   * - ci-flow-6
     - 47da0fe
     - both
     - the whole CI, routed at both levels
     - n/a
     - -20.4 (top, routed)
     - n/a
     - met (routed)
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - top-plan-1
     - 1919788 to 26f6f4f
     - sbc_top
     - routed, nine layouts of the latency plan; sign-off's slack, clocks and electrical on two (``--only``)
     - n/a
     - +4.5 to -45.6 (routed)
     - n/a
     - met (routed, flow)
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - ci-flow-7
     - 7609e49
     - both
     - the whole CI, routed at both levels
     - n/a
     - +4.5 (top, routed)
     - n/a
     - met (routed)
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - release-3
     - 7609e49, 0c3eba0
     - both
     - release 1.1: make signoff (with ``--record``) and make handoff from a clean checkout, twice
     - 25,458 / 17,539 synthesized
     - +22.0 / -21.5 (0c3eba0)
     - 0 / -86.3
     - met / met
     - n/a
     - 0 / 0
     - 4,624 / 5,320
     - n/a
   * - ci-flow-8
     - 0c3eba0
     - both
     - the whole CI, routed at both levels
     - n/a
     - -24.1 (top, routed)
     - n/a
     - met (routed)
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - scan-leaf-1
     - a1983ba
     - both
     - routed, GDS, views; sign-off's timing, crossings, structure and equiv (``--only``), scan and flat timing checks
     - 31,618 / 32,697 in the final netlists
     - +10.4 / +5.4 (routed, flow)
     - 0 / 0
     - met / met
     - n/a
     - 0 / 0
     - n/a
     - n/a
   * - outline-1
     - a609032
     - both
     - layouts a to l of the outline of four rows of two, in the working tree; routed from e on
     - 30,812 / 31,194 logic cells as placed (layout k)
     - +9.5 / +24.6 (routed, flow, layout k)
     - 0 / 0
     - met / met
     - 209 edges at global route (layout k)
     - 0 / 0
     - n/a
     - 61.4% / 58.7% placed
   * - release-4
     - 2ab15c3
     - both
     - release 1.2, whole sign-off from a clean checkout, hand-off views
     - 30,812 / 31,194 logic cells as placed
     - +13.9 / +12.8 (sign-off, SS)
     - 0 / 0
     - met / met (+8.1 / +11.3 at FF)
     - n/a
     - 0 / 0
     - 4,546 / 4,648
     - 61.4% / n/a
   * - top-grid-2
     - a4e1a25, with the settings of c5018ce set in the clones
     - sbc_top
     - trial layouts of the own area's grid, of div_sync's registers and of the partition's bank clocks; sign-off's ir, slack, electrical and clocks (``--only``)
     - n/a
     - +3.4 (sign-off, SS, last layout)
     - 0
     - met (+11.9 at FF)
     - none at global route for the layouts kept
     - n/a
     - n/a
     - n/a
   * - release-5
     - 2c0c1e3, top GDS and sign-off again at 0941081 and 7f483d1
     - both
     - release 1.2.1, whole sign-off from a clean checkout, the top's GDS and sign-off made again
     - 30,812 / 31,687 logic cells as placed
     - +13.9 / +3.4 (sign-off, SS)
     - 0 / 0
     - met / met (+8.1 / +11.9 at FF)
     - n/a
     - 0 / 0
     - 4,492 / 4,698
     - 61.4% / 59.1% placed
   * - release-6
     - 631e4e4, after failed runs at 6895eb9 and 13c4568
     - both
     - release 1.3, whole sign-off from a clean checkout
     - 31,294 / 32,379 logic cells as placed
     - +20.7 / +17.8 (sign-off, SS)
     - 0 / 0
     - met / met (+9.7 / +9.4 at FF)
     - n/a
     - 0 / 0
     - 4,520 / 4,707
     - 61.6% / 58.9% placed
   * - reset-cases-3
     - 1c2160f, RTL of e2c2973 and 094798e
     - sbc_top
     - testbench reset runs with the reset hold check bound, the RTL before the hold copies, and changed copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - arming-1
     - fd22998 and bf2c1c3
     - both
     - testbench, coverage and mutants (``--only lock,design,bench,coverage,mutants``), lock failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - reset-cases-4
     - RTL of f79a002 and 2b656cb
     - sbc_top
     - reset-traffic runs with the read side's reset term bound, before and after the egress copy on clk_egr
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - shift-restart-1
     - 881b49b (RTL of f11a7eb), 0b04f27 and 03f035d
     - sbc_top
     - shift-restart check, eight runs at both lane counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-egress-1
     - 4433b81 (new netlist laid out anew) and eeced31 (ECO on release 1.3's layout)
     - sbc_top
     - routed, GDS; flow check, equivalence and sign-off's slack, electrical, equiv, rtl, crossings and structure (``--only``)
     - n/a
     - +12.2 (flow check, SS)
     - 0
     - met (+11.1 at FF, flow check)
     - 42 at global route for the layout anew (stopped), none short of tracks on release 1.3's
     - 0
     - n/a
     - n/a
   * - release-7
     - cfc60c9
     - both
     - release 1.4, whole sign-off from a clean checkout, the top laid out from release 1.3's netlist with the egress ECO
     - 31,294 / 32,397 logic cells as placed
     - +20.7 / +17.8 (sign-off, SS)
     - 0 / 0
     - met / met (+9.7 / +9.4 at FF)
     - n/a
     - 0 / 0
     - 4,520 / 4,708
     - 61.6% / 58.9% placed
   * - layout-rtl-1
     - 7441eb8 in a working clone, runs a to c, with their settings committed as 2c2cf7a (b) and 6fb18ed (c)
     - sbc_top
     - the top laid out from the netlist of its RTL: placement, tree and global route (a, stopped); routed, GDS, flow check and sign-off's slack and electrical (b, c); equivalence (b); flat timing and clock tree (c)
     - n/a
     - -244.6 placed (a); +5.8 and +13.7 in the flow check, -8.1 and +16.3 at sign-off (b, c)
     - -6,066 placed (a); 0 (c)
     - met (+13.1 at FF, flow check, b and c)
     - 42, stopped (a); 10 (b, c)
     - 0 (b, c)
     - n/a
     - n/a
   * - release-8
     - 6fb18ed
     - both
     - release 1.5, whole sign-off from a clean checkout, the top laid out from the netlist of its RTL
     - 31,294 / 33,997 logic cells in the final layouts
     - +20.7 / +16.3 (sign-off, SS)
     - 0 / 0
     - met / met (+9.7 / +7.0 at FF)
     - n/a
     - 0 / 0
     - 4,520 / 4,892
     - 59.8% / 59.2% placed (``make check-floorplan`` in CI's clone)
   * - clock-reach-1
     - 967ba98 in working clones, runs a to g, with the settings of run f committed as 027087b
     - sbc_top
     - the top's clock nets held to a reach: routed (a, b, d to g; a stopped at the final report), global route stopped (c); sign-off's slack and electrical and the flat clock tree (b, d, e, f)
     - n/a
     - +7.9, +26.6, +11.0 and +12.2 at sign-off (b, d, e, f); +20.9 in the flow check (f)
     - 0 (f)
     - met (+12.1 at FF, sign-off, f)
     - 264, stopped (c); 28 (f)
     - 0 (f)
     - n/a
     - n/a
   * - release-9
     - 027087b
     - both
     - release 1.6, whole sign-off from a clean checkout, the top's clock nets held to a reach
     - 31,294 / 31,513 logic cells in the final layouts
     - +20.7 / +12.2 (sign-off, SS)
     - 0 / 0
     - met / met (+9.7 / +12.1 at FF)
     - n/a
     - 0 / 0
     - 4,520 / 4,650
     - 59.8% / 59.2% placed (``make check-floorplan`` in CI's clone)
   * - signoff-corners-1
     - 90fa626
     - both
     - release 1.6's layout, whole sign-off from a clean checkout with the clock tree read at SS, TT and FF
     - 31,294 / 31,513 logic cells in the final layouts
     - +20.7 / +12.2 (sign-off, SS)
     - 0 / 0
     - met / met (+9.7 / +12.1 at FF)
     - n/a
     - 0 / 0
     - 4,520 / 4,650
     - n/a
