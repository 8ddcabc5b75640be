port-route-1: first routed partition
====================================

The partition was carried from placement through the clock tree, post-tree
repair, global and detailed routing, fill, the final report, GDS and its
slow, typical and fast views, at commit 504d96b, with ``make port-final
port-views``. The constraints were read again after the tree, and the
memories' clock pins were taken off before the tree and hung on copies of
the nearest register leaf buffers afterwards, which cut the hold cells at the
memories from about 1,000 to about 600.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS, clk_dsp
     - +11.4 ps
     - +237 ps
   * - Setup WNS, clk_lnk
     - +103.2 ps
     - +346 ps
   * - Hold WNS, clk_dsp
     - +24.8 ps
     - -0.4 ps (one end)
   * - Hold WNS, clk_lnk
     - +29.6 ps
     - +5.5 ps

Global routing left 6 gcell edges over by one track each, in the link
receiver, and detailed routing finished with no router violation. The layout
holds 30,720 cells, 10.6% of them SLVT, at 61% utilization. The clock tree
gave 196 to 219 ps of insertion on clk_dsp and 170 to 187 ps on clk_lnk, with
about 20 ps of skew in each, within the partition's share of 250 ps and 60 ps.
About 3,000 hold cells were added, most for the memories' 50 ps hold time and
the 68 ps of hold uncertainty on the crossings between clk_lnk and clk_dsp.

Open after this run: the one fast-corner hold end, the overflowing edges, and
a sign-off run on the routed partition.
