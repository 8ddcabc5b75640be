top-pdn-1: the top's supply pins on M9
======================================

top-signoff-1 read 459% of static drop on VDD, because the top's grid had no
supply pins of its own, and the drop was computed from the partitions' 44 M6
pin shapes::

    fail drop/VDD: 459.34 % (at most 2), 3.22e+03 mV at u_port5 (227.448, 57.78)
    note: static, with ideal supplies: VDD over its 44 pin shapes on M6

The M9 straps are now the block's supply pins, as the chip's bumps feed them
from above. The DRC deck had also found the own area's stacked vias from M6 to
M9 landing on M7 as wide as the 1.6 um M9 strap (M7.W.2, 0.64 um at most) and
their V6 cuts 34 nm apart (V6.S.1-2-3, 45 nm). The M9 straps are now 0.576 um
wide and the stack's cuts have a pitch of 0.34 by 0.08 um.

Each try was a fresh clone built from synthesis to GDS with eight threads and
then sign-off's ``--only`` checks on its layout.

.. list-table::
   :header-rows: 1

   * - Try
     - M9 width / pitch (um)
     - Routed clk_dsp setup (TNS), fast hold
     - Markers
     - Drop VDD / VSS
     - DRC (sampled windows)
   * - top-signoff-1 (9b746d1)
     - 1.6 / 21.6, no pins
     - -41.4 (-619.2), -1.7
     - 0
     - 459% / 357%
     - 400 M7.W.2, 38,330 V6.S
   * - 1
     - 0.576 / 21.6, pins on M9
     - -39.5 (-313.2), -17.0
     - 0
     - under 2% / 2.63%
     - 146 M7.W.2, 34,906 V6.S, all on the partition rows
   * - 2, commit 0958989
     - 0.576 / 10.8, pins on M9
     - -68.7 (-97.5), -8.2
     - 0
     - under 2% / 2.15%
     - not run

In try 1 grid, macros, lvs and routing passed. Its remaining M7.W.2 markers
are 142.5 um long M7 shapes over the partitions' first two M6 pin straps, from
the rows' M6 to M8 connection, and the V6 markers lie there too::

    M7.W.2 449.939 3.647 592.477 3.913
    fail rule/V6.S.1-2-3: 34906 of 'Min. spacing between V6 : 45nm' at (461.64, 9.22) in sbc_top

Both runs' drops peak in the own area at the spine's north edge (15.1 mV at
``rebuffer19903``, 177.4 by 212.2 um, in try 2), on the lower grid of M1, M2,
M5 and M6 between the M9 straps. The whole sign-off has not been run on
0958989's layout. Its timing figures are the flow's final report.
