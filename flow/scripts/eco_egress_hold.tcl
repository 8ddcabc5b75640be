# not part of the build. the flow of commit cfc60c9 (release 1.4), which laid the top out from
# release 1.3's netlist, ran it from route_post_top.tcl with SBC_ECO_FLOP = DFFHQNx1_ASAP7_75t_R
# and SBC_ECO_INVERTER = INVx1_ASAP7_75t_R. the top is now laid out from the netlist of its RTL
# egress reset copy on clk_egr, patched into the routed top
# in release 1.3's netlist the egress FIFO's read side, egr_tvalid and u_egress_hold took
# egr_rst_n, the inverse of u_egr_rst's QN. the RTL of release 1.4 puts u_egr_hold between them,
# so the net behind that QN is cut and the two flops go in with an inverter ahead of each D, which
# keeps every flop at the polarity of its RTL register. the former loads then take egr_hold_n at
# the QN's polarity
set block [ord::get_db_block]
set reset [$block findInst {u_clk_ctrl.u_egr_rst.stage2$_DFF_PN0_}]
if {$reset eq "NULL"} {
  utl::error FLW 960 "egress eco: no u_clk_ctrl.u_egr_rst.stage2 in the layout"
}
if {[$block findInst {u_clk_ctrl.u_egr_hold.stage1$_DFF_P_}] ne "NULL"} {
  utl::error FLW 961 "egress eco: the layout already holds u_egr_hold"
}
set reset_net [[$reset findITerm QN] getNet]
set clock_net [[$reset findITerm CLK] getNet]
set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  utl::error FLW 962 "egress eco: [$reset_net getName] has no load"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# the chain, placed at the synchronizer and legalised below
lassign [$reset getLocation] x y
set flop_master [[ord::get_db] findMaster $::env(SBC_ECO_FLOP)]
set inverter_master [[ord::get_db] findMaster $::env(SBC_ECO_INVERTER)]
set feed $reset_net
set new_nets {}
foreach stage {1 2} {
  set inverter [odb::dbInst_create $block $inverter_master u_clk_ctrl.u_egr_hold.d$stage]
  set flop [odb::dbInst_create $block $flop_master "u_clk_ctrl.u_egr_hold.stage$stage\$_DFF_P_"]
  set d_net [odb::dbNet_create $block u_clk_ctrl.u_egr_hold.d${stage}_net]
  set q_net [odb::dbNet_create $block u_clk_ctrl.u_egr_hold.q${stage}_net]
  [$inverter findITerm A] connect $feed
  [$inverter findITerm Y] connect $d_net
  [$flop findITerm D] connect $d_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect $q_net
  foreach inst [list $inverter $flop] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend new_nets $d_net $q_net
  set feed $q_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}
global_connect
puts "egress eco: u_egr_hold put between [$reset getName] and [llength $loads] loads, clocked by [$clock_net getName]"

# hold once more, because the routed repair's setup repair, spare buffer removal and slew repair
# come after its last hold repair and can take hold back under the margin
unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(SBC_ECO_HOLD_MARGIN) -allow_setup_violations
set_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
routed_slack "egress eco, estimated"
detailed_placement

# nets whose pins changed or moved
set nets [dict create]
foreach net $new_nets {
  dict set nets [$net getName] $net
}
dict set nets [$reset_net getName] $reset_net
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "egress eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
routed_slack "after the egress eco"
