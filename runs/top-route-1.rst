top-route-1: the top with the corner-turn memories in facing pairs
==================================================================

The memories are now one row of six facing pairs (``g_mem[c]`` MY and
``g_mem[c + 6]`` R0) in the spine, found by query. The row starts east of the
west-end units and runs to about mid-spine, so neither the write bus from
``xport_acc`` nor the read pipeline to ``egr_axis`` is longer than the row.
Each pin channel is a fence that holds only its column's read registers. The
die is 595.73 x 339.12 um (1.76:1), with a 96.96 um spine (84 um of memory
and two 6.48 um channels), 2.16 um channels between partitions, a 6 um west
strip and 2 um edges. Commit 635d04a.

.. list-table:: Global routing overflow, in gcell edges
   :header-rows: 1

   * - Try
     - Overflow
     - Cause found
   * - one row, no keep-outs
     - 3,216
     - cross-port sum packed into one pin channel, its wires leaving only on
       M6 over the memories
   * - soft blockages on the channels
     - 7,837
     - read registers pushed out, 1,500 read wires over the row
   * - fences on the channels
     - 453
     - ingress hold buffers, before the credit registers
   * - credit registers, clock fixes
     - 716
     - spine cells spread into the die-edge strips
   * - 6.48 um spine channels
     - 232
     - credit registers placed in the spine
   * - credit registers at their pins
     - 146
     - register port read gates in the strips
   * - strips cleaned
     - 29
     - a credit port on the west edge
   * - credit ports over their partitions
     - 2
     - over the adjusted capacity on M2, with free tracks left

.. list-table:: Routed and extracted, ps
   :header-rows: 1

   * - Check
     - clk_dsp
     - clk_lnk
     - clk_egr
     - clk_cfg
   * - Setup, slow
     - -57.6 (TNS -907.2)
     - +187.7
     - +53.6
     - +2,967
   * - Hold, fast
     - -30.1 (TNS -516.5)
     - +6.2
     - +18.6
     - +9.6

The worst setup ends are at ``u_ctb.wr_addr`` and the worst hold ends at
``u_ctb.rd_addr``. Detailed routing left 16 markers, M1 and M2 shorts where
the rails of the row next to each partition's outer edge overlap the
partition's obstruction by half a rail width. The top holds 35,707 cells
(3,913 delay cells) against 17,291 synthesized. Its own area is 33.0% used
(64,481 um2), against the 60% target, because the 84 um memory row needs a
97 um spine for about 17,300 cells of the top's own logic.

Clock insertion at the top's registers is now up to 736 ps on ``clk_dsp``
(650 allowed) and 534 to 679 ps on ``clk_egr`` (974 before, 765 allowed),
after the gated branches were grown before the taps' trees and the dividers
were moved next to the ``clk_dsp`` mux. The credit registers sit at 787 to
902 ps on ``clk_lnk`` against 516 to 605 ps at the partitions' pins.

Open after this run: the 16 markers, the ``clk_dsp`` setup and hold misses,
clock insertion at the top, and the top's own utilization.
