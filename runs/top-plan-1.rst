top-plan-1: the top's clock tree built to one latency plan
==========================================================

Release-2 reached clk_dsp's registers between 416.0 and 734.8 ps at the slow
corner, and clk_lnk's between 501.4 and 804.1 ps. The four taps of the trunk
ended 85 ps apart, because the trunk buffers of the west half stood on the
spine's centre line, inside the corner-turn macros' row, and were legalized
43 um to either side of it, so the trunk zig-zagged and its wires ran on the
lower layers with up to 141 ps of slew. Below the taps, each tap's tree was as
deep as the registers near it made it: 100 ps at the east end, 250 ps in the
west half. The credit registers, at the die edge behind a gate by the
partition, saw 290 ps of slew, and the egress gate stood 140 um from its
registers.

The tree is now built to the latency plan of the specification (Clocks,
Latency plan). At the clock-tree stage every node below the taps gets delay
buffers until its latest sink lands on the target T, a partition's clock
pins on T less the partition's own insertion. A branch whose latest sink
would come after T takes its clock from a buffer beside a trunk buffer, where
the clock passes 100 to 250 ps earlier, and is padded back to T. The trunk
buffers over the macro row stand in the channel above it, the credit and
egress gates stand among their registers, each memory's clock buffer is fed
from its tap, and every clock net is routed on M4 to M7. Both levels'
constraints limit clock slew to 80 ps, and the clock-tree check no longer
holds a clock gate's clock pin to the skew limit (its enable is timed by the
clock-gating check).

Layouts
-------

Each row is the top built from synthesis to the routed layout with the
partition of this job (the constraints above), at the commit or with the
change given. The clock figures are ``scripts/check_clock_tree.py`` at the
slow corner on the flow's routed netlist and extracted wires of both levels;
release-2's are from its sign-off extraction. Setup is the flow's final
report, with sign-off's ``--only slack,clocks,electrical`` where it ran.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - clk_dsp insertion / skew
     - clk_lnk insertion / skew
     - clk_egr insertion / skew
     - Setup, flow (sign-off)
   * - release-2
     - before
     - 734.8 / 318.8
     - 804.1 / 302.7
     - 605.4 / 75.9
     - -20.4 (-21.6 on 27 ends)
   * - plan-a
     - plan at T = 575 ps, late branches from the trunk, trunk in the channel
     - 698.7 / 143.2
     - 672.7 / 212.0
     - 662.4 / 44.5
     - -30.5 (-27.7 on 25 ends; clocks failed on 188 ps of slew at the
       credit registers at typical)
   * - plan-b
     - plan-a with every clock net on M4 to M7
     - 671.8 / 128.4
     - 667.8 / 224.5
     - 672.3 / 63.1
     - -29.2
   * - plan-c
     - plan-b at T = 550 ps, credit and egress gates among their registers,
       memories fed from their tap, branches from the trunk buffer of least
       arrival and wire
     - 662.5 / 145.4
     - 664.7 / 105.5
     - 630.0 / 96.9
     - -2.4 (-4.1 on 1 end; clocks and electrical pass)
   * - plan-d
     - plan-c with the delay buffers spread along their wire and the
       drivers of slow clock nets sized up
     - 664.8 / 167.4
     - 681.7 / 148.8
     - 625.0 / 107.9
     - -45.6
   * - plan-e
     - plan-c with long clock wires buffered after the plan
     - 758.3 / 264.8 at the clock-tree stage
     - 782.5 / 293.1 at the clock-tree stage
     - 716.3 / 197.6 at the clock-tree stage
     - not routed
   * - plan-f
     - plan-c at T = 540 ps
     - 651.6 / 162.3
     - 637.5 / 134.3
     - 612.6 / 84.7
     - -8.6
   * - plan-g
     - plan-c with the credit gates padded to the latest of them
     - not read
     - not read
     - not read
     - -282.1 after the first routed repair round, stopped
   * - plan-h
     - plan-c with the plan walked once more on the routed wires, for a
       target of 585 ps
     - 675.4 / 171.7
     - 646.2 / 110.6
     - 637.8 / 108.4
     - +4.5
