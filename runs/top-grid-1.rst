top-grid-1: legal via stacks over the partitions and a VSS strap at the spine's edge
====================================================================================

The top's grid after top-pdn-1 had two faults of its own. The sign-off DRC
of top-pdn-1 try 1 found 146 M7.W.2 and 34,906 V6.S.1-2-3 markers on the
partition rows, and the drop on VSS was 2.15% against 2% in top-pdn-1 try 2.

Via stacks over the partitions
------------------------------

Each partition row had M8 straps laid over the partitions' M6 pin straps, and
both layers are horizontal. pdngen joins two parallel straps with one via
over their whole overlap, so its M7 landing was 142.5 um wide across the
vertical M7, where the deck allows 0.64 um (M7.W.2). With ``-cut_pitch
0.078`` its V6 cuts, 0.288 by 0.032 um, stood 34 nm apart along the strap
(V6.S.1-2-3, 45 nm). The long M7 bars also cut every M7 track over the
partitions.

The rows' M8 straps are gone. A macro grid over the partitions joins their
M6 pin straps to the M9 straps where these cross them, with the own area's
stack and ``-cut_pitch {0.34 0.08}``. Its M7 and M8 landings are 0.576 by
0.288 um, or 0.396 um wide where a pin strap of ports 2 and 6 ends under an
M9 strap. Each of a partition's 11 VDD and 11 VSS pin straps gets 13 or 14
stacks. M8 now holds only the stacks' landings. Global routing's M7 resource
rose from 2,437,824 in top-pdn-1 try 2 to 2,678,833 in grid-1.

VSS at the spine's north edge
-----------------------------

The own area's M6 straps have a 10.8 um pitch, with VSS at 2.7 um plus a
multiple of the pitch and VDD 5.4 um above each. The strip between the
corner-turn macros and the north partition row (211.44 to 218.16 um) held
only the VDD strap at 213.3 um. The nearest VSS strap lay at 207.9 um over
the macros, so the strip's VSS current ran through the 0.12 um M5 straps. The
south strip (120.96 to 127.44 um) holds both nets. No single offset gives both
strips both nets at this pitch, because each strip is only 1.1 to 1.3 um wider
than the 5.4 um between the nets' straps, and their lower edges are 90.48 um
apart, which is 4.08 um off a whole number of pitches.

The grid script now finds the two strips from the corner-turn macros and the
partition rows, and gives a strip a strap of each net that it lacks, in the
middle of its widest free span. The north strip gets a VSS strap at
215.76 um, which the floorplan's grid joins to 55 M9 and 111 M5 straps.

Results
-------

Each layout was built from synthesis to the final report in this clone, grid-1
to GDS, with the partition's views of the main build. The grid of each
floorplan was checked by script for M7 landings over 0.64 um and for V6, V7
and V8 cuts closer than their spacing, and none were found after the change.
The timing columns are the flow's final report (setup and recovery at the slow
corner, hold at the fast one). A control build of ee74e7b, whose grid is that
of 0958989, gave exactly the figures of top-pdn-1 try 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - clk_dsp setup (TNS)
     - Recovery
     - clk_dsp hold
     - Router markers
     - Drop VDD / VSS
     - DRC
   * - top-pdn-1 try 2, and the control build of ee74e7b
     - M8 straps on the rows
     - -68.7 (-97.5)
     - +121.6
     - -8.2
     - 0
     - 1.32% / 2.15%
     - 146 M7.W.2 and 34,906 V6.S.1-2-3 in try 1
   * - b939477
     - stacks on the partitions
     - -46.1 (-996.2)
     - +77.5
     - -22.7
     - 0
     - not run
     - not run
   * - 5fd0062 (grid-1)
     - stacks, and the north strip's VSS strap
     - -74.6 (-1170.0)
     - -48.5
     - -3.1
     - 0
     - 1.54% / 1.46%
     - no M7.W.2 or V6.S.1-2-3 (see below)

The drop report of grid-1 (``signoff run --only ir``)::

    drop/VDD: 1.5389 % (at most 2), 10.8 mV at u_ctb._5329_ (217.728, 211.95)
    drop/VSS: 1.4589 % (at most 2), 10.2 mV at rebuffer12564 (284.526, 126.9)
    note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 55 pin shapes on M9

The grid check (``--only grid``) passed all 7 items, with no pin or shape cut
off either net. The worst VSS drop in the north strip fell from 15.1 mV in
top-pdn-1 try 2 to 9.9 mV. Both nets now peak at the ends of the pin channels
between the corner-turn macros, with about 0.5% left to the limit. The check itself fails only on its pending row
``sbc_top:ir``, which nothing fails under any more.

The three layouts differ in the grid alone, and their timing spreads over
28 ps of setup, 20 ps of hold and 170 ps on the recovery check. The recovery
check's worst path is the same in all three, the reset synchronizer from
clk_egr to clk_dsp in ``u_clk_ctrl`` at the north strip. Hold repair left 5
hold buffers (251 ps) on it in the control build, 3 (163 ps) at b939477 and
9 (620 ps) in grid-1, where it misses by 48.5 ps. grid-1's worst setup path,
in ``u_ctb``, also holds two hold buffers.

DRC
---

The sign-off DRC (``signoff run --only drc -j 4``) checks 408 sampled
windows, and at four cores it runs for hours on this top. It was stopped
after 59 windows, all in the own area and 18 of them across the north strip
and its new strap. They hold no M7.W.2 or V6.S.1-2-3 marker and no class that
top-pdn-1 try 1 did not also show. None of the windows on the partition rows
ran.

The rows were checked instead with the deck's own M7.W.2, V6.S.1-2-3,
V7.S.1-2-3, V8.S.1-2, M8.W.5 and via enclosure rules, run by KLayout over the
whole GDS of grid-1. It found no marker, where the same rules found 176
M7.W.2 and 1,764 V6.S.1-2-3 markers in the GDS of top-pdn-1 try 2. This is
not a sign-off figure.

Not run
-------

The whole sign-off, the DRC windows after the first 59, LVS and the routing
and antenna checks were not run on grid-1's layout.
