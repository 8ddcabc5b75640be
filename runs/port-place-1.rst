port-place-1: first placement of the partition
==============================================

The partition was synthesized, floorplanned, scan-swapped, placed and
stitched from commit 8c6b8fa with ``make port-place``. Synthesis gave 25,389
cells (3,670 um2 of cells and 5,618 um2 of banks) and 4,697 registers, well
under the plan's estimate of 38,000 cells. The outline came out at
131.76 x 131.76 um for 61% utilization, smaller than the planned
140 x 138 um. SLVT was 9.5% of the cells.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``g_lane`` (four lanes)
     - 13,228
     - 1,833
   * - ``u_win_rd``
     - 4,370
     - 663
   * - ``u_lnk_rx``
     - 3,615
     - 583
   * - ``u_coef_regs``
     - 1,642
     - 294
   * - partition glue
     - 1,462
     - 98
   * - ``u_tile_sum``
     - 672
     - 98
   * - ``u_win_wr``
     - 291
     - 84

Placed timing at the slow corner was -48.7 ps WNS and -870 ps TNS at
``clk_dsp``. The failing ends were in ``u_win_rd`` (40 ends, -33 ps), the mask
into the adder chain of ``u_tile_sum`` (-49 ps), the lanes (-38 ps) and
``u_coef_regs`` (-28 ps). The 16 scan chains hold 4,693 flip-flops, at most
301 each, each within one clock domain.

The CRC of the link receiver had come out 90 gates deep in an earlier run and
missed ``clk_lnk`` by 1.4 ns. Synthesis now rebuilds such XOR chains as trees.
The constraints are also read again after the chains are stitched, because
their scan exceptions match nothing before that, and their absence showed
-3.1 ns of false misses.

Open after this run: the RTL's longest paths in the window read, the tile sum
and the lanes, for the next RTL change.
