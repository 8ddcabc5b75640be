port-route-2: the partition in its new outline
==============================================

When the corner-turn memories at the top went back to facing R0 and MY pairs
(see top-route-1), the spine grew to 97 um, and the partition was made wider
than tall to keep the die near 1.8:1. Its outline is now 144.72 x 118.80 um
(core 142.56 x 116.64 um) for the same synthesized area. The banks stay two
rows of two facing pairs. Commit 635d04a carried it through routing, GDS, the
picture and the three timing views.

The link receiver along the outer edge overflowed first, because the bank
rows left it only a 12 um strip. Moving the banks from 0.52 to 0.47 of the
height cleared the overflow.

The partition's ingress inputs were given a -min input delay of -100 ps with
their reason, so that its own hold repair pads the gap between the top's
``clk_lnk`` reference (the credit registers, 496 ps at fast) and the
partition's clock pins (339 to 400 ps at fast) inside the partition, where
there is room. That cost 1,676 hold buffers. The worst ingress hold at the
top was +6.2 ps after routing.

.. list-table:: Routed and extracted, ps
   :header-rows: 1

   * - Check
     - clk_dsp
     - clk_lnk
   * - Setup, slow
     - +14.0
     - +87.6
   * - Setup, fast
     - +240.1
     - +359.8
   * - Hold, slow
     - +18.8
     - +30.3
   * - Hold, fast
     - +6.5
     - +6.6

Global routing left no overflow and detailed routing no marker. The layout
holds 31,487 cells, 2,127 of them delay cells, at 62%. Sign-off was not run
on this layout.
