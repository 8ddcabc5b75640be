set out [open $::env(FC_OUT) w]

# libraries by corner, as the flow read them
define_corners {*}$::env(FC_CORNERS)
foreach {corner lib} $::env(FC_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(FC_DB)
set block [ord::get_db_block]
puts $out "database,[$block getName],[llength [$block getInsts]]"

# placement of every cell
if {[catch {check_placement -verbose -report_file_name $::env(FC_PLACEMENT_RPT)} message]} {
  puts $out "placement,[string map {, ; \n " "} $message]"
}

# macros: placed, inside the core, on the grid, in a legal orientation and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    puts $out "macro,$name,status $status"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $out "macro,$name,outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts $out "macro,$name,origin off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    puts $out "macro,$name,orientation $orient"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts $out "macro,[[lindex $macros $i] getName],overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts $out "macros,[llength $macros]"

# supply pins of every instance
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "supply,[$inst getName]/[[$iterm getMTerm] getName],unconnected"
    } elseif {[$net getSigType] ne $type} {
      puts $out "supply,[$inst getName]/[[$iterm getMTerm] getName],on [$net getName]"
    }
  }
}
puts $out "supply_pins,$supply_pins"

# signal nets with two or more pins and no wire
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $out "unrouted,[$net getName]"
  } else {
    incr routed
  }
}
puts $out "routed_nets,$routed"

# constraints and parasitics of the stage
read_sdc $::env(FC_SDC)
set_propagated_clock [all_clocks]
source $::env(FC_RC)
if {[info exists ::env(FC_SPEF)] && $::env(FC_SPEF) ne ""} {
  set spef $::env(FC_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FC_RCX)
  set spef $::env(FC_SPEF_OUT)
  write_spef $spef
}
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

# endpoints that no constraint times
# a listed pin that a max-delay bound times counts as constrained, as in the final constraint
# report: the partitions' reset pins have checks against clocks that no clocked arrival reaches
check_setup -verbose -unconstrained_endpoints > $::env(FC_SETUP_RPT)
set report [open $::env(FC_SETUP_RPT)]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    puts $out "unconstrained_heading,[string map {, ;} $name]"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] && [get_property [lindex $ends 0] slack] ne "INF"} {
      puts $out "bounded,[string map {, ;} $name]"
      continue
    }
  }
  puts $out "unconstrained,[string map {, ;} $name]"
}
close $report

# worst setup and hold slack at each corner
foreach scene [sta::scenes] {
  foreach delay {max min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes [$scene name] -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [$path path_group_name] [get_full_name [$path endpoint]]]
      }
    }
    if {$worst eq {}} {
      puts $out "slack,$delay,[$scene name],none"
    } else {
      puts $out "slack,$delay,[$scene name],[format %.1f [lindex $worst 0]],[lindex $worst 1],[lindex $worst 2]"
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew, capacitance and fanout against Liberty's limits and the constraints', the clock paths'
# limit among them, which sign-off's electrical check does not apply
puts $out "electrical,slew,[sta::max_slew_violation_count]"
puts $out "electrical,capacitance,[sta::max_capacitance_violation_count]"
puts $out "electrical,fanout,[sta::max_fanout_violation_count]"
sta::redirect_file_begin $::env(FC_ELECTRICAL_RPT)
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts $out "done"
close $out
