# repair on the routed wires
# repair after global route works on estimated wires, and at the top detailed routing then moved
# hold by up to 80 ps at the fast corner. the routed wires are extracted, slew, hold and setup
# are repaired on them, and the nets whose pins changed or moved are routed again. slew comes
# first, because hold buffers from global route drove long wires at up to 420 ps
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

extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
routed_slack "routed"

# hold cells
unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(SBC_ECO_HOLD_MARGIN) -allow_setup_violations
repair_timing -setup -setup_margin 0 -skip_pin_swap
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
routed_slack "after the repair"
