# latency plan
# every register and memory of the functional clocks is to see its edge at SBC_CLOCK_TARGET at the
# slow corner, and each partition's clock pins that less the partition's own mean insertion. the
# tree builder balances each tap's tree alone, so a tap with few sinks had a tree 150 ps shallower
# than one with many. walking down from the taps, each node of the trees gets delay buffers ahead
# of it until the latest sink below it lands on the target, so no sink is padded past it
set block [ord::get_db_block]
set ::plan_target $::env(SBC_CLOCK_TARGET)
set ::plan_master [[ord::get_db] findMaster $::env(SBC_DELAY_BUFFER)]
set ::plan_insertion [dict create {*}$::env(SBC_PARTITION_INSERTION)]
set ::plan_count 0

proc is_clock_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "BLOCK" && (![$master isSequential] || [string match ICG* [$master getName]])}
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# sinks below one input pin of the tree, each with its planned arrival
proc plan_sinks {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![is_clock_cell $inst]} {
    set key [[$inst getMaster] getName]/$pin
    set planned $::plan_target
    if {[dict exists $::plan_insertion $key]} {
      set planned [expr {$::plan_target - [dict get $::plan_insertion $key]}]
    } elseif {[matches_any [string map {\\ {}} [$inst getName]] $::env(SBC_LATE_REGISTERS)]} {
      set planned [expr {$::plan_target + $::env(SBC_LATE_OFFSET)}]
    }
    return [list "[$inst getName]/$pin" $planned]
  }
  set output [cell_output $inst]
  if {$output eq "NULL"} { return {} }
  set sinks {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks {*}[plan_sinks $load]
    }
  }
  return $sinks
}

proc plan_lateness {sinks} {
  set latest -1e9
  foreach {name planned} $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival - $planned)}]
    }
  }
  return $latest
}

# delay buffers between a pin and its net, placed at the pin
proc plan_pad {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$inst getGroup]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::plan_master clkbuf_plan_$::plan_count]
    set feed [odb::dbNet_create $block clknet_plan_$::plan_count]
    $feed setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $iterm connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $buffer }
    set net $feed
    incr ::plan_count
  }
}

# level by level, padding each node by the nearest whole number of delay buffers
proc plan_walk {} {
  set nodes [first_nodes]
  set level 0
  while {[llength $nodes]} {
    set padded 0
    set buffers 0
    set next {}
    set latest -1e9
    foreach iterm $nodes {
      set sinks [plan_sinks $iterm]
      if {![llength $sinks]} { continue }
      set lateness [plan_lateness $sinks]
      if {$lateness < -1e8} { continue }
      set latest [expr {max($latest, $lateness)}]
      set count [expr {int(round(-$lateness / $::env(SBC_DELAY_STAGE)))}]
      if {$count > 40} {
        utl::error FLW 947 "[[$iterm getInst] getName] is [format %.0f [expr {-$lateness}]] ps ahead of the plan"
      }
      # a partition's or memory's pin is padded at the cell that drives it
      if {$count > 0 && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        plan_pad $iterm $count
        incr padded
        incr buffers $count
      }
      set inst [$iterm getInst]
      if {[is_clock_cell $inst]} {
        set output [cell_output $inst]
        if {$output ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend next $load }
          }
        }
      }
    }
    puts [format "latency plan: level %d, %d nodes, %d padded with %d buffers, the latest %.1f ps after the target" \
      $level [llength $nodes] $padded $buffers $latest]
    if {$buffers} {
      global_connect
      estimate_parasitics -placement
    }
    set nodes $next
    incr level
  }
  detailed_placement
  estimate_parasitics -placement
}

# the tree's first nodes: every load of a tap net
proc first_nodes {} {
  set nodes {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_trunk_* [$buffer getName]]} { continue }
    set net [[$buffer findITerm Y] getNet]
    if {[$net isDoNotTouch]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend nodes $iterm }
    }
  }
  return $nodes
}

# partition clk_lnk gates follow their clk_dsp gate
# a partition is signed off with its two clock pins at one arrival, and its crossings between them
# keep only 60 ps for the top. planned apart, a partition's clk_lnk gate stayed on its tap while
# its clk_dsp gate took a branch from the trunk, and flat hold from clk_dsp to clk_lnk missed by
# 91 ps at the fast corner. each clk_lnk gate is taken off its tap here and joined to the net of
# the clk_dsp gate beside it once the plan is walked, so the two share the clock up to the gates
lassign $::env(SBC_GATED_PINS) dsp_pin lnk_pin
set gate_pairs {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ni $::env(SBC_CTS_SINK_BLOCKS)} { continue }
  set gates {}
  foreach pin [list $dsp_pin $lnk_pin] {
    foreach iterm [[[$partition findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend gates [$iterm getInst] }
    }
  }
  lassign $gates dsp_gate lnk_gate
  [$lnk_gate findITerm CLK] disconnect
  lappend gate_pairs [list [$lnk_gate findITerm CLK] [$dsp_gate findITerm CLK]]
}

# memories onto their tap
# a memory's copy of a leaf buffer, fed from the level above the leaf, came up to 100 ps after the
# target. fed from its tap net, it is a first node, which is padded or moved like the rest
# with a clock reach, a memory whose tap stands beyond it is fed from the highest net above it whose
# driver is within it, see cts_reach.tcl: fed from a tap 161 um away, a memory's first delay
# buffer saw 108 ps of clock slew at sign-off
set copies 0
set reached 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_memory_* [$buffer getName]]} { continue }
  lassign [$buffer getLocation] bx by
  set net [[$buffer findITerm A] getNet]
  set feed ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} { break }
    set trunk [string match clkbuf_trunk_* [$driver getName]]
    if {[info exists ::env(SBC_CLOCK_REACH)] && ![$net isDoNotTouch]} {
      lassign [$driver getLocation] dx dy
      if {abs($dx - $bx) + abs($dy - $by) <= $::env(SBC_CLOCK_REACH) * [$block getDbUnitsPerMicron]} {
        set feed $net
        set feed_tap $trunk
      }
    } elseif {$trunk && ![$net isDoNotTouch]} {
      set feed $net
      set feed_tap 1
    }
    if {$trunk} { break }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { break }
  }
  if {$feed ne "" && $feed ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    if {$feed_tap} {
      incr copies
    } else {
      incr reached
    }
  }
}
puts "latency plan: $copies memory clock buffers fed from their tap, $reached from a net above them within the clock reach"
estimate_parasitics -placement

# late first nodes onto the trunk
# a tap's tree is as deep as the registers near it make it, and the deepest, the egress behind its
# two gates and the west spine, came up to 140 ps after the target. a first node whose latest sink
# comes more than half a delay buffer after the target takes its clock from a buffer of its own beside a
# trunk buffer, where the clock passes 100 to 250 ps earlier, and is then padded back to the target
# like the rest. the trunk buffer is the one whose arrival and wire to the node add up least
set repeaters {}
foreach buffer [$block getInsts] {
  if {[string match clkbuf_trunk_* [$buffer getName]] && [[[$buffer findITerm Y] getNet] isDoNotTouch]} {
    lappend repeaters $buffer
  }
}
set branch_master [[ord::get_db] findMaster $::env(SBC_BRANCH_BUFFER)]
set branches 0
foreach iterm [first_nodes] {
  set sinks [plan_sinks $iterm]
  if {![llength $sinks] || [plan_lateness $sinks] <= $::env(SBC_DELAY_STAGE) / 2.0} { continue }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach repeater $repeaters {
    lassign [$repeater getLocation] rx ry
    # a branch stays within the clock reach of its buffer, see cts_reach.tcl
    if {[info exists ::env(SBC_CLOCK_REACH)]
        && abs($rx - $x) + abs($ry - $y) > $::env(SBC_CLOCK_REACH) * [$block getDbUnitsPerMicron]} {
      continue
    }
    set cost [expr {[get_property [get_pins [$repeater getName]/Y] arrival_max_rise] + \
      $::env(SBC_BRANCH_WIRE_DELAY) * (abs($rx - $x) + abs($ry - $y)) / [$block getDbUnitsPerMicron]}]
    if {$nearest eq "" || $cost < $nearest_cost} {
      set nearest $repeater
      set nearest_cost $cost
    }
  }
  if {$nearest eq ""} {
    puts [format "latency plan: %s stays on its tap, %.1f ps after the target, with no trunk buffer within reach" \
      [[$iterm getInst] getName] [plan_lateness $sinks]]
    continue
  }
  set trunk_net [[$nearest findITerm Y] getNet]
  set buffer [odb::dbInst_create $block $branch_master clkbuf_trunk_branch_$branches]
  set net [odb::dbNet_create $block clknet_trunk_branch_$branches]
  $net setSigType CLOCK
  $trunk_net setDoNotTouch 0
  [$buffer findITerm A] connect $trunk_net
  $trunk_net setDoNotTouch 1
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "latency plan: %s from %s, %.1f ps after the target" [[$iterm getInst] getName] [$nearest getName] \
    [plan_lateness $sinks]]
  incr branches
}
global_connect
detailed_placement
estimate_parasitics -placement

# gate drivers
# a gate at the middle of its registers drove the tree builder's leaf buffers straight, up to ten
# over 65 um, and the far ones saw 127 ps of slew at the slow corner. a gate with more than
# SBC_GATE_FANOUT loads drives them through a buffer of its own beside it
set gate_master [[ord::get_db] findMaster $::env(SBC_GATE_DRIVER)]
set driven 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  if {![matches_any [string map {\\ {}} [$gate getName]] $::env(SBC_LOAD_GATES)]} { continue }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $::env(SBC_GATE_FANOUT)} { continue }
  set buffer [odb::dbInst_create $block $gate_master clkbuf_gate_$driven]
  set feed [odb::dbNet_create $block clknet_gate_$driven]
  $feed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr driven
}
puts "latency plan: $driven clock gates drive their loads through a buffer"
global_connect
detailed_placement
estimate_parasitics -placement

plan_walk
foreach pair $gate_pairs {
  lassign $pair lnk_clock dsp_clock
  $lnk_clock connect [$dsp_clock getNet]
}
estimate_parasitics -placement
puts "latency plan: [llength $gate_pairs] clk_lnk gates on the net of their clk_dsp gate"

# arrivals against the plan, by unit
# partition pins are given with the partition's own insertion added, as their registers see it
set groups {}
foreach clock {clk_dsp clk_lnk clk_egr} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    regexp {^[^./]+} [get_full_name $pin] unit
    dict lappend groups "$clock [regsub {\[.*} $unit {}]" [get_property $pin arrival_max_rise]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} { continue }
  foreach iterm [$inst getITerms] {
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::plan_insertion $key]} {
      dict lappend groups "[[$iterm getMTerm] getName] [$master getName] registers" \
        [expr {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] + [dict get $::plan_insertion $key]}]
    }
  }
}
puts [format "latency plan: target %.1f ps at the slow corner, %d buffers" $::plan_target $::plan_count]
puts [format "%-36s %6s %8s %8s %8s" group sinks earliest mean latest]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "%-36s %6d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
