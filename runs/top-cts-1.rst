top-cts-1: the top's trunk, and the memories' pin access
========================================================

The top's clock trunks (``clk_dsp`` and ``clk_lnk`` as an H-tree from the west
end along the spine to one tap per partition column) were built at commit
3a7cb39. Every partition's pin gets its clock within 1 ps of the others,
``clk_dsp`` at 347 ps and ``clk_lnk`` at 490 ps. The 143 ps gap between them
is over the 60 ps share, and is mostly the divider and clock mux path. The
top's own registers reached 772 ps on ``clk_dsp`` and 974 ps on ``clk_egr``,
over the 650 ps and 765 ps limits, because gated branches grown from named
nets are not balanced.

Global routing then failed: none of the 3,204 pins of the corner-turn
memories turned R90 and R270 could be reached. Their M4 obstruction covers the
whole memory and the turned M4 pins lie on no track, and no via fits. This is
the case that the plan foresaw in finding R11, and the memories go back to R0
and MY pairs with the spine, the partition outline and the die recomputed.

The ingress inputs also counted from the ideal ``clk_lnk`` edge, because the
top had no ``clk_lnk`` register of its own, and every partition ingress pin
missed hold by about 300 ps, which repair met with 6,245 buffers that have no
room at the die edge. The credit outputs are now registered at the top's
ingress edge so that the budgets count from the top's own tree.
