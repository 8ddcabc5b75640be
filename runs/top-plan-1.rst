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
       target of 585 ps; the walk added no buffer, so the layout differs
       from plan-c only by the routing
     - 675.4 / 171.7
     - 646.2 / 110.6
     - 637.8 / 108.4
     - +4.5

   * - plan-i
     - plan-c with each partition's clk_lnk gate joined to the net of its
       clk_dsp gate after the walk (commit 26f6f4f)
     - 681.0 / 175.5
     - 680.3 / 171.5
     - 621.9 / 112.5
     - -24.8

plan-c's tree is that of commit 1919788, and plan-h's layout equals the one
that release 1.1's first run built from commit 7609e49 at eight threads
(the same final netlist). plan-c was routed at seven threads and plan-h at
twelve, so two layouts of the same tree differed by 26 ps of clk_dsp skew and
7 ps of setup once routed. The walk on the routed wires read no arrival
there, found no node to pad, and was not kept.

At the clock-tree stage plan-c's flat check read clk_dsp at 596.2 ps with
109.8 ps of skew, clk_lnk at 585.8 ps and 69.7 ps, and clk_egr at 549.0 ps
and 62.9 ps (``make check-clock-tree-cts``). Routing added 20 to 70 ps,
unevenly: the partitions' clock pins, planned within a few ps of each other,
came up to 55 ps apart, and some tree nets took 80 to 220 ps of slew, where
a delay buffer stands at the end of a long branch from the trunk. That is
where the remaining insertion and skew come from. The lines of plan-c's
sign-off (``--only slack,clocks,electrical``)::

    fail setup/func/SS: -0.004065 ns (at least 0), u_cfg_port.reg_wdata[13]$_DFF_P_/QN to
         u_rel_seq.block_start$_SDFF_PP1_/D; 1 of 16639 endpoints miss
    PASS  clocks       19 of 19 items passed
    PASS  electrical   13 of 13 items passed

Flat timing of plan-h (release 1.1's first run) found the fault that plan-i
mends. The plan had moved u_tap4's clk_dsp gate to a branch from the trunk
and padded it, while its clk_lnk gate stayed on the tap, so the two clocks no
longer shared their path up to the gates. The partition keeps only 60 ps of
its crossings for the top, and flat hold from clk_dsp to clk_lnk missed by
91.3 ps at the fast corner on 133 ends, as did shift hold. On plan-i, timed
flat on the flow's wires, every crossing meets, dsp to lnk hold by 53.1 ps
and lnk to dsp setup by 49.5 ps, and shift hold by 11.9 ps. Its one failing
clock pair is clk_dsp to clk_dsp setup, -24.1 ps on 39 ends, all on the
register-port write below.

``div_sync``'s registers missed setup by 24 ps on plan-b, from the pin on the
west edge to their place mid-die, and meet with the 30 ps that the plan now
gives them after T. The path from ``u_cfg_port.reg_wdata`` to
``u_rel_seq.block_start`` is the logic of one write: whether the written
first slot starts a block is a remainder by 3 of 27 bits, computed in one
cycle. It moves between +7.7 and -24 ps from one routed layout to the next.
Nothing was changed in the RTL.

Hold buffers (``make hold-buffers``), by the pin that each chain pads, on
the routed tops of release-2 and of release 1.1 (release-3):

.. list-table::
   :header-rows: 1

   * - Padded pins
     - release-2
     - release 1.1
   * - scan input
     - 6,394
     - 6,410
   * - register data
     - 1,615
     - 1,421
   * - other logic
     - 1,005
     - 1,098
   * - output port
     - 297
     - 480
   * - memory pin
     - 11
     - 26
   * - other logic and a scan or data input together
     - 132
     - 63
   * - partition pin
     - 1
     - 3
   * - all
     - 9,455
     - 9,501

The buffers at register data inputs fell by 12%, those at scan inputs are
unchanged, and those at output ports and other logic rose. The tree does not
need fewer hold buffers in all, because most pad the scan chains' hops. The
repair works on both modes and both corners at once, so the buffers can't be
told apart by corner. The routed repair rounds still remove a hold buffer
from any path with under 10 ps of setup when its hold allows.

Not kept: buffering long clock wires after the plan (plan-e), which pushed the
egress branch to 820 ps because the buffers came after the padding; the
credit gates padded to the latest of them (plan-g), whose first routed
repair round lost 282 ps of setup; and T = 540 ps (plan-f), which lowered
the insertion by 11 ps but left the partitions' pins further apart.

Not run: sign-off on plan-a's to plan-i's layouts beyond the lines above, and
the fast corner of the flat clock check on plan-a to plan-h.
