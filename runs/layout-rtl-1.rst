layout-rtl-1: the top laid out from the netlist of its RTL
==========================================================

Release 1.4 laid the top out from release 1.3's netlist and patched the egress
reset copy in after routing. These runs lay it out from the netlist that
synthesis makes from the RTL of 7441eb8, as the flow of 2c2cf7a and 6fb18ed
does. That netlist is byte for byte the ``synth.v`` of release 1.4's build, and
it holds ``u_egr_hold``. The partition's netlist and final DEF are byte for byte
release 1.4's.

The three runs were ``make top-grt`` or ``make top-final`` in a working clone
of 7441eb8, with the flow's changes uncommitted at the time and
committed afterwards as named below. Each later run started again from the
floorplan, since the top's settings are a prerequisite of that stage.

Run a: the netlist as it stands
-------------------------------

Settings of 7441eb8, with ``flow/flow.mk`` laying out ``synth.v`` and the
routed repair alone as ``POST_DETAIL_ROUTE_TCL``.

* Placement: -244.6 ps at SS, on ``u_spine_regs.spine_rdata[4]`` (release 1.4's
  layout: 0.0 ps). Setup repair stopped early (the router's RSZ-9960, target
  taken to be out of reach) with 144 ends short, the cross-port sum among them
  by up to 118.7 ps.
* Clock tree: clk_dsp -98.1 ps at SS (TNS -5,826 ps), from
  ``u_xport_acc.scale_q[14]`` to ``u_xport_acc.part_q[2][26]``; the repair again
  judged the target out of reach.
* Global route: stopped with GRT-0116, with 42 tracks over on 39 gcell edges,
  19 edges short of tracks. The router named the west strip beside
  ``u_ctb.g_mem[1]`` and ``u_port1`` (121.4 to 131.1 um by 298.1 to 377.3 um),
  where 1,411 nets had to cross its edge over 1,724 tracks.

Cause. The read bit's worst path runs through 21 cells from
``u_cfg_port.reg_addr`` through the spine's read mux. The placer spread its cells along the west
strip: at y = 235, 115, 51, 298, 49 and 43 um, with the read register itself
at y = 304 um, beside the mux cell that takes its own output back. In release
1.4's layout the same unit stood between y = 2.7 and 216.0 um (mean 52.0 um),
and in run a between 3.0 and 305.1 um (mean 51.4 um): the unit's own
placement is near the south end in both, and run a's differs by a few cells
that the read mux's feedback pulled north. The read mux takes the late counts
(``u_late_cnt``, which the flow places in the spine's south end) and the
sequencer's values.

Run b: the spine's registers in the south end (2c2cf7a)
-------------------------------------------------------

``SBC_SOUTH_UNITS`` = ``u_late_cnt.* u_spine_regs.*``, so that the spine's
registers stand in the south end's fence with the late counters (2,784 cells
below y = 37.88 um).

* Placement: -1.3 ps at SS.
* Clock tree: clk_dsp +19.7 ps at SS, hold +12.0 ps at FF.
* Global route: passed with 10 tracks over on 7 gcell edges, none short of
  tracks (release 1.4's layout: 67 on 62 edges, 19 short). Tightest area
  124% at (161.9, 334.0) um, over the pin edge of ``u_ctb.g_mem[4]``.
* Detailed route: no marker. The routed repair ended after round 2 at setup
  +5.9 ps and hold +13.1 ps.
* ``python3 scripts/check_flow.py build/sbc_top``: PASS, setup +5.8 ps at SS
  (``u_late_cnt.g_tile[0].u_gate.u_icg/ENA``), hold +13.1 ps at FF.
* ``make equiv-top``: the routed netlist equals the RTL, in 7 s.
* ``signoff run signoff/sbc_top.toml --only slack,electrical``: electrical
  passed; slack failed with one end::

      fail setup/func/SS: -0.008119 ns (at least 0), u_xport_acc.late_q[0]$_DFF_P_/QN to u_late_cnt.g_tile[0].u_gate.u_icg/ENA; 1 of 16662 endpoints miss, by 0.008119 ns in all

  Sign-off read that path 13.9 ps below the router (+5.8 ps). It runs
  from the late flags in the cross-port sum to the late counters' clock gates
  in the south end over two long wires, behind an INVx2 and a BUFx2 at 160 to
  200 ps of slew, where the gate's clock arrives 124 ps before the flag's.

Run c: setup margin of the routed repair (6fb18ed)
--------------------------------------------------

``SBC_ECO_SETUP_MARGIN`` = 20 ps (5 before).

* The routed repair ran all three rounds and ended at setup +13.7 ps and hold
  +13.1 ps; detailed routing ended with no marker. The routed top has 39,162
  nets against run b's 37,199.
* Flow check: PASS, setup +13.7 ps at SS (``u_rel_seq.port_slot[45]``), hold
  +13.1 ps at FF (``u_xport_acc.in_q[85]``, a shift path).
* ``signoff run signoff/sbc_top.toml --only slack,electrical``: both passed,
  setup +16.3 ps, hold +7.0 ps (shift, FF, ``u_cfg_port.reg_wdata[21]``).
* ``make check-flat-timing`` on those sign-off files, with release 1.4's
  sign-off files of the partition (the same partition): PASS, clk_dsp setup
  +16.1 ps at SS, hold +11.3 ps at FF in function and +7.0 ps in shift; inside
  the partitions setup +20.6 ps and hold +11.3 ps at worst.
* ``make check-clock-tree`` on the same files: FAIL, as in release 1.4.
  clk_dsp's insertion is 647.0 ps against 650 and its skew 130.9 ps against
  120 (between ``u_late_cnt.g_tile[15].value[8]`` and ``u_ctb.rd_gap``), and
  19 clock pins are over 80 ps at SS, up to 176.0 ps at
  ``clkbuf_leaf_1_u_ctb__2837_/A``. The crossings met, at 36.7 ps at worst.

The release run of this flow is release-8.
