# repair on the routed wires
# repair after global route works on estimated wires, and at the top detailed routing then moved
# hold by up to 80 ps at the fast corner. the routed wires are extracted, slew, hold and setup
# are repaired on them, and the nets whose pins changed or moved are routed again. slew comes
# first, because hold buffers from global route drove long wires at up to 420 ps. routing the
# changed nets again moved setup by up to 15 ps, so the round repeats on the new wires
set block [ord::get_db_block]

proc routed_slack {label} {
  puts "route eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# hold buffers that setup pays for
# hold repair at global route buffered by estimated wires, and on the routed wires some of its
# buffers stand on paths short of setup with hold to spare: in top-a sign-off read
# u_rel_seq.port_slot[27] 7 ps short at SS behind two hold buffers, with 70 ps of hold at FF.
# a hold buffer goes when setup through it is under SBC_ECO_SETUP_GUARD and hold through it,
# less its own delay at the fast corner, keeps the hold margin and an allowance for the new wire.
# returns the nets of the buffers removed
proc remove_spare_hold_buffers {} {
  set block [ord::get_db_block]
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    set output [get_pins -quiet $name/Y]
    if {![llength $output] || ![llength [get_pins -quiet $name/A]]} { continue }
    set setup [get_property $output slack_max]
    if {$setup ne "INF" && $setup < $::env(SBC_ECO_SETUP_GUARD)} {
      lappend candidates [list $name $setup]
    }
  }
  set nets {}
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set hold [get_property $output slack_min]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$hold eq "INF" || $hold - $delay < $::env(SBC_ECO_HOLD_MARGIN) + $::env(SBC_ECO_HOLD_ALLOWANCE)} { continue }
    set inst [$block findInst $name]
    foreach pin {A Y} { lappend nets [[[$inst findITerm $pin] getNet] getName] }
    remove_buffers $name
    incr removed
  }
  puts "route eco: $removed hold buffers removed of [llength $candidates] on paths under $::env(SBC_ECO_SETUP_GUARD) ps of setup"
  return $nets
}

extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef

# port budgets on the routed wires
# each budget counts from the register nearest the mean clock arrival when the constraints were
# last read, at the clock tree on placement wires. on the routed wires that register stood 11 ps
# from sign-off's mean, so div_sync's path read that much better here and kept hold buffers that
# its setup could not pay for
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]

# the router's extraction still places that register a few ps off sign-off's: in release-6
# div_sync's path read +8 ps here and -5.3 ps at sign-off. the repairs give div_sync's budget
# SBC_ECO_PORT_MARGIN more than sign-off's SBC_DIV_SYNC_BUDGET
set_input_delay {*}[at_mean_arrival clk_dsp] -max [expr {$::env(SBC_DIV_SYNC_BUDGET) + $::env(SBC_ECO_PORT_MARGIN)}] \
  [get_ports div_sync]
routed_slack "routed"

for {set round 1} {$round <= $::env(SBC_ECO_ROUNDS)} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$round > 1 && $setup >= $::env(SBC_ECO_SETUP_MARGIN) && $hold >= 0} { break }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  repair_design
  # the hold cells serve hold repair alone. left free, slew repair also took them as buffers: in
  # release-6 a hold cell drove a write-data bit to both memory columns at 478 ps, behind a
  # second hold cell that slew repair had added
  unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(SBC_ECO_HOLD_MARGIN) -allow_setup_violations
  set_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
  # the hold buffers just added can drive long wires themselves: in fix-q1 four of them, added
  # after the first slew repair, reached 412 ps against 320 at sign-off
  repair_design -slew_margin $::env(SBC_ECO_SLEW_MARGIN)
  # slew repair can take back delay that hold repair gave: in a trial of release-6 a shift path to
  # cfg_rdata lost 8 ps of hold to it. hold is repaired once more
  unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(SBC_ECO_HOLD_MARGIN) -allow_setup_violations
  set_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]
  repair_timing -setup -setup_margin $::env(SBC_ECO_SETUP_MARGIN) -skip_pin_swap
  # the first round alone removes hold buffers: the merged nets are timed on the wires of their
  # parts until they are routed, and in top-c each later round that removed more lost 8 and 5 ps
  # of setup once routed
  set rerouted {}
  if {$round == 1} {
    set rerouted [remove_spare_hold_buffers]
    # a removed buffer leaves its driver the whole net: in top-b five such nets broke the slew limit
    repair_design -slew_margin $::env(SBC_ECO_SLEW_MARGIN)
  }
  routed_slack "round $round, estimated"
  detailed_placement

  # nets whose pins changed or moved
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set nets [$net getName] $net
    }
  }
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route eco: round $round, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
  routed_slack "after round $round"
}
