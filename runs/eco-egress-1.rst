eco-egress-1: the egress reset copy as an ECO on release 1.3's layout
======================================================================

The egress RTL of commit 2b656cb adds two flip-flops (``u_egr_hold`` on
``clk_egr``) between ``u_egr_rst`` and the egress FIFO's read side. The top
was first laid out anew from the new RTL in a clone of 4433b81, and that
layout stopped at global routing::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 125% near (161.9, 348.8) um. With 842 tracks over 115% and 14 gcell edges short of free tracks ...
    [INFO GRT-1286] Routing has little room in the area from (121.4, 298.1) to (131.1, 377.3) um: 1411 nets must cross its edge, and at these settings the router counts 1724 tracks across it. Macros there: u_ctb.g_mem\[1\].u_sram.u_mem, u_port1.
    [ERROR GRT-0116] Global routing finished with congestion.

Its clock-tree stage had also read clk_dsp 98.1 ps short at SS (TNS -5,826
ps) on the cross-port sum, where release 1.3 read +3.4 ps. The netlist that
synthesis made from the new RTL differed from release 1.3's in units that
the change does not touch (named cells of ``u_late_cnt`` +386, of
``u_xport_acc`` +125), so the new layout was a different one, and release
1.3's had itself passed global routing with overflows close to these
(65 against capacity, none short of free tracks).

The flow is repeatable: the partition's netlist and final DEF of that clone
were byte for byte those of release 1.3's build, and so was the top's
netlist after the clock tree once it was laid out from release 1.3's
netlist. Commit eeced31 therefore lays the top out from release 1.3's
netlist (``flow/sbc_top/base_netlist.v.gz``, made by ``make top-synth`` at
631e4e4) and patches the change in after the routed repair, as a scripted
stage of the routing step (``flow/scripts/eco_egress_hold.tcl``):

* ``u_egr_rst.stage2``'s QN net is cut, and an inverter and a
  DFFHQNx1_ASAP7_75t_R go in for each stage, named as synthesis names the
  RTL's registers (``u_clk_ctrl.u_egr_hold.stage1$_DFF_P_``, ``stage2``),
  on the clock leaf of ``u_egr_rst``;
* the net's former load (the buffer tree of ``egr_rst_n``, which reaches the
  read side, ``egr_tvalid`` and ``u_egress_hold``) takes the second stage's
  QN, which has the old net's polarity;
* hold is repaired once more at the routed repair's margin (12 ps), then the
  touched nets are routed again.

Results
-------

The run was ``make top-final`` in the clone at eeced31, followed by ``make
check-flow-top``, ``make equiv-top`` and ``signoff run signoff/sbc_top.toml
--only slack,electrical,equiv,rtl,crossings,structure,clocks``.

::

    route eco: after round 1
    worst slack max 12.2
    worst slack min 3.6
    egress eco: u_egr_hold put between u_clk_ctrl.u_egr_rst.stage2$_DFF_PN0_ and 1 loads, clocked by clknet_leaf_1__2121_
    [INFO RSZ-0032] Inserted 14 hold buffers.
    egress eco: 35 nets routed again
    route eco: after the egress eco
    worst slack max 12.2
    worst slack min 12.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (631e4e4)
     - eco-egress-1 (eeced31)
   * - Flow check, hold at FF
     - -4.1 ps, ``cfg_rdata[16]`` (FAIL)
     - +11.1 ps, ``cfg_rdata[17]`` (PASS)
   * - Flow check, setup at SS
     - +12.2 ps
     - +12.2 ps
   * - Router markers
     - 0
     - 0
   * - Sign-off, output hold of ``cfg_rdata[16]``, shift, FF
     - +46.7 ps
     - +76.3 ps
   * - Equivalence with the RTL (``make equiv-top``)
     - passes
     - passes, 6 s

Sign-off's slack, electrical, equiv, rtl, crossings and structure checks
passed on this layout. Its clocks group was stopped unfinished after 25
minutes in the audit of the slow functional corner, since the release run
that followed times the same layout. The new cells stand legally in the row above
``u_egr_rst.stage2``, with nothing overlapping them.

Cause of the three readings
---------------------------

The three timings take the shift-mode output budget of ``cfg_rdata`` from a
register at the mean clock arrival, and a session of each on release 1.3's
routed top at FF shows where they part:

* sign-off's timer and the router's both pick a ``u_cfg_port.reg_addr``
  register at the mean (386.8 ps midway between early and late);
* sign-off's timer then times the output's hold against that register's
  early arrival (360.7 ps) and read +46.7 ps;
* the router's timer times it against the late arrival (412.9 ps) and read
  -2.6 ps on the same parasitics, as the flow check (-4.1 ps) and flat
  timing (-1.1 ps) did with their own references.

The routed repair had brought hold to its 12 ps margin in its second hold
repair, and its later steps (setup repair, removal of spare hold buffers,
slew repair) took the worst hold back to 3.1 ps, and ``cfg_rdata[16]``'s
output buffer had turned LVT within the routing step, which of its repairs
did that was not traced. The egress stage ends with a hold repair, so
the router's reading is met with its margin and the others follow.
