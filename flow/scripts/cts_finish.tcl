set block [ord::get_db_block]

# memories onto the register tree
# each memory clock pin gets a copy of the leaf buffer of the nearest register on its own clock,
# placed at the pin and fed from the net one level above the leaf buffer's own, unless that is
# a trunk net. the level is skipped because the copy's input wire and the pin's 25 fF made a
# memory on the leaf's own net 15 to 30 ps later than its registers. trunk buffers are never
# copied
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { continue }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} { continue }
      lappend nets [$output getNet]
      if {[$inst isDoNotTouch]} { continue }
      foreach load [[$output getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict lappend found $inst [$load getInst]
        }
      }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set index 0
foreach entry $::sbc_memory_clocks {
  lassign $entry iterm root_name
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  dict for {leaf registers} [leaf_buffers [$block findNet $root_name]] {
    foreach register $registers {
      lassign [centre [$register getBBox]] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no register leaf of $root_name for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {![$driver isOutputSignal]
        || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {![$upper isDoNotTouch]} {
      set feed $upper
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s from a copy of %s, %.1f um from its nearest register" \
    [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
global_connect

# partition clock gates onto their taps
if {![info exists ::sbc_partition_gates]} {
  set ::sbc_partition_gates {}
}
foreach entry $::sbc_partition_gates {
  lassign $entry gate_name tap_name
  [[$block findInst $gate_name] findITerm CLK] connect [$block findNet $tap_name]
}
puts "clock tree: [llength $::sbc_partition_gates] partition clock gates on their taps"

if {[info exists ::env(SBC_CLOCK_REACH)]} {
  source [file join [file dirname [info script]] cts_reach.tcl]
}

detailed_placement

# the trunk's buffers and the repeaters stand where they were put, or the wires that they were
# put for are long again
set moved_worst 0.0
set moved_name ""
set planned [expr {[info exists ::reach_planned] ? $::reach_planned : {}}]
if {[info exists ::sbc_trunk_cells]} {
  dict for {clock buffers} $::sbc_trunk_cells {
    foreach buffer $buffers {
      lappend planned [list $buffer {*}$::sbc_trunk_points($buffer)]
    }
  }
}
foreach entry $planned {
  lassign $entry buffer x y
  set box [$buffer getBBox]
  set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$moved > $moved_worst} {
    set moved_worst $moved
    set moved_name [$buffer getName]
  }
}
puts [format "clock tree: %d trunk buffers and repeaters, moved at most %.1f um from their places (%s)" \
  [llength $planned] $moved_worst $moved_name]

if {[info exists ::env(SBC_CLOCK_TARGET)]} {
  source [file join [file dirname [info script]] cts_plan.tcl]
}

# the plan's own nets held to the clock reach too
if {[info exists ::env(SBC_CLOCK_REACH)]} {
  source [file join [file dirname [info script]] cts_reach.tcl]
  detailed_placement
}

# delayed roots
# in shift every clock is scan_clk, and the short tree of a clock at the west end, such as
# clk_cfg's, reached its registers 240 ps before clk_dsp's, which hold repair could not cover
# between the register port's request and its synchronizer. such a root gets buffers ahead of its
# tree until its registers' mean arrival, counted from its mux, is that of clk_dsp's from theirs
proc mean_below {root_pin clock} {
  set origin [get_property [get_pins $root_pin] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise] - $origin}]
    incr count
  }
  return [expr {$total / $count}]
}

if {[info exists ::env(SBC_DELAYED_ROOTS)]} {
  lassign $::env(SBC_REFERENCE_ROOT) reference_pin reference_clock
  set target [mean_below $reference_pin $reference_clock]
  foreach {root_pin clock} $::env(SBC_DELAYED_ROOTS) {
    set driver [$block findInst [lindex [split $root_pin /] 0]]
    set output [$driver findITerm [lindex [split $root_pin /] 1]]
    set index 0
    while {[mean_below $root_pin $clock] < $target - $::env(SBC_DELAY_STEP)} {
      set net [$output getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SBC_DELAY_BUFFER)] clkbuf_delay_${clock}_$index]
      set feed [odb::dbNet_create $block clknet_delay_${clock}_$index]
      $feed setSigType CLOCK
      $output disconnect
      $output connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      global_connect
      estimate_parasitics -placement
      incr index
      if {$index > 40} { utl::error FLW 944 "no balance for $clock after 40 buffers" }
    }
    puts [format "clock tree: %d buffers ahead of %s's tree, its registers at %.1f ps from the root against %.1f" \
      $index $clock [mean_below $root_pin $clock] $target]
  }
}

# constraints behind the tree
# port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
if {[info exists ::env(SBC_SCAN_STAGE)] && $::env(SBC_SCAN_STAGE) eq "cts"} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
  # the stitch adds buffers at the scan ports, whose supply pins join the rails here. only the
  # final stage joined them before, so the routed database had 16 buffers without supply
  global_connect
}
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold cells
# the platform bars the HB delay cells with all other xp cells, but hold repair needs them at the
# memory pins
unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_stage.tcl]
report_stage cts

# netlist and placement parasitics of the stage, for the flat clock-tree check
write_verilog $::env(RESULTS_DIR)/4_cts.v
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.spef
