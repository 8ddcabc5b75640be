source [file join [file dirname [info script]] cts_prepare.tcl]

# clock trunks
# each trunked clock runs from its source through the channel to the middle of the partitions'
# clock pins, and from there as an H-tree to one tap buffer beside each partition's pins: first
# across the spine to the middle of each column, then along the spine's logic strip to the rows.
# a tap drives the clock gates of its partition and the spine's sinks nearest to it, and the tree
# builder grows the taps' own trees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sbc_trunk_master [[ord::get_db] findMaster $::env(SBC_TRUNK_BUFFER)]
set step [expr {round($::env(SBC_TRUNK_STEP) * $dbu)}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# the corner-turn memories fill the spine's centre, and a trunk buffer placed over them is
# legalized far off its line. such a buffer stands beside the memories, in the nearer logic strip
proc free_point {x y} {
  set halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::sbc_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min - $halo && $x <= $x_max + $halo && $y >= $y_min - $halo && $y <= $y_max + $halo} {
      set candidates {}
      foreach side [list [expr {$::sbc_strip_x0 + $halo}] [expr {$::sbc_strip_x1 - $halo}]] {
        lappend candidates [list [expr {abs($side - $x)}] $side]
      }
      return [list [lindex [lsort -integer -index 0 $candidates] 0 1] $y]
    }
  }
  return [list $x $y]
}

proc trunk_buffer {clock source x y} {
  set block [ord::get_db_block]
  set master $::sbc_trunk_master
  lassign [free_point $x $y] x y
  set index [llength [dict get $::sbc_trunk_cells $clock]]
  set buffer [odb::dbInst_create $block $master clkbuf_trunk_${clock}_$index]
  set net [odb::dbNet_create $block clknet_trunk_${clock}_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set ::sbc_trunk_points($buffer) [list $x $y]
  # at the clock mux in an edge strip the buffer joins the strip's fence, or legalizing moves it out
  set strips [$block findGroup edge_strips]
  if {$strips ne "NULL"} {
    foreach box [[$strips getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $strips addInst $buffer
      }
    }
  }
  dict lappend ::sbc_trunk_cells $clock $buffer
  return $net
}

proc blocked {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# repeaters every step from one point to the next, across first and then along, with a buffer at
# the end, except over a placement blockage. without them the first node drove two branches of 147 um, whose far ends had 205 ps of
# slew at the fast corner
proc trunk_path {clock source from to} {
  set step [expr {round($::env(SBC_TRUNK_STEP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign $from x y
  lassign $to to_x to_y
  while {abs($to_x - $x) + abs($to_y - $y) > 1.5 * $step} {
    if {abs($to_x - $x) > $step / 2} {
      set move [expr {min($step, abs($to_x - $x))}]
      set x [expr {$x + ($to_x > $x ? $move : -$move)}]
    } else {
      set x $to_x
      set move [expr {min($step, abs($to_y - $y))}]
      set y [expr {$y + ($to_y > $y ? $move : -$move)}]
    }
    # in the channel, which takes no cells, the repeater goes to the nearest free place along the
    # path within half a step, or is left out
    set placed_x ""
    for {set shift 0} {$shift <= $step / 2} {incr shift 500} {
      foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
        if {$placed_x eq "" && ![blocked $candidate $y]} { set placed_x $candidate }
      }
    }
    if {$placed_x ne ""} {
      set source [trunk_buffer $clock $source $placed_x $y]
    }
  }
  return [trunk_buffer $clock $source $to_x $to_y]
}

# one node of the H-tree at the middle of its taps; returns {x y tap_net ...}. the taps split
# across the spine first, then along it
proc trunk_node {clock source points from} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set node [free_point $x $y]
  set net [trunk_path $clock $source $from $node]
  if {[llength $points] == 1} {
    return [list {*}[lindex $points 0] $net]
  }
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sorted [lsort -integer -index [expr {$across ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_node $clock $net [lrange $sorted 0 [expr {$half - 1}]] $node] \
    [trunk_node $clock $net [lrange $sorted $half end] $node]]
}

proc nearest_tap {taps x y} {
  set best ""
  foreach {tap_x tap_y tap} $taps {
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# partitions, the spine and its memories
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SBC_CTS_SINK_BLOCKS)} {
    lappend partitions $inst
  }
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set ::sbc_strip_x0 [$die xMin]
set ::sbc_strip_x1 [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set ::sbc_strip_x0 [expr {max($::sbc_strip_x0, [$box xMax])}]
  } else {
    set ::sbc_strip_x1 [expr {min($::sbc_strip_x1, [$box xMin])}]
  }
}
set ::sbc_macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $::env(SBC_CTS_SINK_BLOCKS)} {
    set box [$inst getBBox]
    lappend ::sbc_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# the strip edges for free_point are the memories' outer edges
if {[llength $::sbc_macro_boxes]} {
  set ::sbc_strip_x0 [tcl::mathfunc::min {*}[lmap box $::sbc_macro_boxes {lindex $box 0}]]
  set ::sbc_strip_x1 [tcl::mathfunc::max {*}[lmap box $::sbc_macro_boxes {lindex $box 2}]]
  set ::sbc_strip_x0 [expr {$::sbc_strip_x0 - 4 * $dbu}]
  set ::sbc_strip_x1 [expr {$::sbc_strip_x1 + 4 * $dbu}]
}

# partition clock gates
# each partition's clk_dsp and clk_lnk come from a clock gate of its own, which stands at the
# partition's clock pins with the register that enables it, so that the two clocks share
# everything up to the gates
set moved_gates 0
set partition_gates {}
foreach inst $partitions {
  foreach clock $::env(SBC_GATED_PINS) {
    set pin [$inst findITerm $clock]
    set gate [[driver_of [$pin getNet]] getInst]
    lassign [centre [$pin getBBox]] x y
    set box [$inst getBBox]
    set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $::env(SBC_GATE_OFFSET) * $dbu : [$box xMin] - $::env(SBC_GATE_OFFSET) * $dbu}]
    $gate swapMaster [[ord::get_db] findMaster $::env(SBC_GATE_CELL)]
    $gate setLocation $x $y
    lappend partition_gates $gate
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set enable [driver_of [$iterm getNet]]
      if {$enable ne "NULL" && [[[$enable getInst] getMaster] isSequential]} {
        [$enable getInst] setLocation $x $y
      }
    }
    incr moved_gates
  }
}
puts "clock trunks: $moved_gates partition clock gates moved to their pins"

# gates beside their registers
# a credit register stands at the die edge, and behind a gate by the partition its clock pin saw
# 290 ps of slew at the slow corner. the egress gate stood by the dividers, 140 um from the egress
# unit. such a gate stands at the middle of its registers instead, so the long wire is the tap's,
# driven by a trunk buffer
set moved_gates 0
set strips [$block findGroup edge_strips]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  if {![matches_any [string map {\\ {}} [$gate getName]] $::env(SBC_LOAD_GATES)]} { continue }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set register [$iterm getInst]
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(SBC_GATE_CELL)]
  $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[llength $xs] == 1 && $strips ne "NULL" && [$register getGroup] eq $strips} { $strips addInst $gate }
  incr moved_gates
}
puts "clock trunks: $moved_gates clock gates moved to the middle of their registers"
detailed_placement

create_ndr -name $::env(SBC_TRUNK_NDR) -width *$::env(SBC_TRUNK_WIDTH) -spacing *$::env(SBC_TRUNK_WIDTH)
set ::sbc_trunk_cells {}
set tap_nets {}
foreach clock $::env(SBC_TRUNK_CLOCKS) {
  dict set ::sbc_trunk_cells $clock {}

  # source net, ahead of the partitions' clock gates
  set gate [[driver_of [[[lindex $partitions 0] findITerm $clock] getNet]] getInst]
  set source [[$gate findITerm CLK] getNet]
  set points {}
  foreach inst $partitions {
    lassign [centre [[$inst findITerm $clock] getBBox]] x y
    set box [$inst getBBox]
    set offset [expr {2 * $::env(SBC_GATE_OFFSET) * $dbu}]
    lappend points [list [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $offset : [$box xMin] - $offset}] $y]
  }

  # the first trunk buffer stands at the source, because the clock mux drove 70 um of trunk with
  # a slow edge
  lassign [centre [[driver_of $source] getBBox]] x y
  set feed [trunk_buffer $clock $source $x $y]
  set taps [trunk_node $clock $feed $points [list $x $y]]

  # sinks onto the taps: partition pins by column, all others to the nearest tap, except the
  # registers of one group in SBC_TAP_GROUP, which share the tap nearest their middle. the
  # corner-turn's address loop straddled the boundary between two taps, whose trees ended
  # 130 ps apart, and its one-cycle sums missed setup by that much
  set group_x {}
  set group_y {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![matches_any [string map {\\ {}} [$inst getName]] $::env(SBC_TAP_GROUP)]} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    lappend group_x $x
    lappend group_y $y
  }
  if {[llength $group_x]} {
    set group_tap [nearest_tap $taps [expr {[tcl::mathop::+ {*}$group_x] / [llength $group_x]}] \
      [expr {[tcl::mathop::+ {*}$group_y] / [llength $group_y]}]]
  }
  # the partitions' gates and those of SBC_TAP_GATES leave the net, and join their column's tap
  # once the tree is built. balanced as sinks, the gates stood at the leaves, so the partitions'
  # registers came 190 ps, their own insertion, after the top's, and the egress registers, two
  # gates and 300 ps of tree further on, 390 ps after them
  set ::sbc_partition_gates {}
  foreach inst [$block getInsts] {
    if {[matches_any [string map {\\ {}} [$inst getName]] $::env(SBC_TAP_GATES)]} {
      lappend partition_gates $inst
    }
  }
  foreach gate $partition_gates {
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $source} { continue }
    set tap [nearest_tap $taps {*}[centre [$iterm getBBox]]]
    lappend ::sbc_partition_gates [list [$gate getName] [$tap getName]]
    $iterm disconnect
  }

  set moved 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    # the database escapes the brackets in a name that the timer gives plain
    set name [string map {\\ {}} [$inst getName]]
    if {[lsearch -exact [dict get $::sbc_trunk_cells $clock] $inst] >= 0} {
      continue
    }
    if {[matches_any $name $::env(SBC_TAP_GROUP)]} {
      $iterm connect $group_tap
    } else {
      $iterm connect [nearest_tap $taps {*}[centre [$iterm getBBox]]]
    }
    incr moved
  }
  puts [format "clock trunks: %s, %d registers of the tap group" $clock [llength $group_x]]
  foreach {tap_x tap_y tap} $taps {
    lappend tap_nets [$tap getName]
  }
  puts [format "clock trunks: %s, %d buffers, %d taps at %s um, %d sinks moved" $clock \
    [llength [dict get $::sbc_trunk_cells $clock]] [expr {[llength $taps] / 3}] \
    [join [lmap {tap_x tap_y tap} $taps {format "(%.1f, %.1f)" [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]}] " "] $moved]
  # the taps' own nets stay free for the tree builder
  # the trunk's wires are SBC_TRUNK_WIDTH times the width and spacing, which cuts their
  # resistance; at the width of the layer the trunk took 50 ps a 70 um step, half of it in the wire
  foreach buffer [dict get $::sbc_trunk_cells $clock] {
    set_dont_touch [get_cells [$buffer getName]]
    set net [[$buffer findITerm Y] getNet]
    if {[lsearch -exact $taps $net] < 0} {
      set_dont_touch [get_nets [$net getName]]
      assign_ndr -ndr $::env(SBC_TRUNK_NDR) -net [$net getName]
    }
  }
}
global_connect

# nets that the tree builder grows: the taps, the nets of the clocks at the west end, and every
# gated net below them, since a net behind a clock gate gets no tree unless it is named
set roots $tap_nets
foreach clock $::env(SBC_LOCAL_CLOCKS) {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend roots [get_full_name [get_nets -of_objects $pin]]
  }
}
set roots [lsort -unique $roots]
set gated {}
set nets [lmap name $roots {$block findNet $name}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net_behind [[[$iterm getInst] findITerm GCLK] getNet]
      lappend gated [$net_behind getName]
      lappend nets $net_behind
    }
  }
}
set gated [lsort -unique $gated]
set roots [lmap name $roots {if {$name in $gated} continue; set name}]

# gated branches first
# built in one call with the roots, each branch behind a gate hung a whole tree of its own
# below a leaf of its root's tree, and its registers came 250 to 300 ps after the rest. built
# beforehand, the branches are timed when the roots' trees are balanced, so the gates are
# clocked that much earlier
puts "clock trunks: the tree builder grows [llength $gated] gated nets, then [llength $roots] roots"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]
