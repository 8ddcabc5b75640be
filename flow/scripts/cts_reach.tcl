# clock reach
# the router takes the top's long clock wires round the spine's busy strips on M6 and M7. a net
# that the clock-tree stage estimated at 146 um of M5 was routed in 264 um and had 176 ps of slew
# at its far end at sign-off, and a clock gate that drove 70 um to its tree's first buffers 142 ps,
# against the constraints' 80 ps on clock paths. each clock net of the top, the trunk's own nets
# aside, gets repeaters until no load stands farther from its driver than SBC_CLOCK_REACH um,
# counted along x and y, or SBC_CLOCK_REACH_GATE um from a driver that is no buffer of
# SBC_REACH_STRONG, such as a clock gate, a clock mux or a small buffer. loads beyond the reach are
# grouped by the side of the driver that they lie on, and each group gets a repeater on the way to
# its middle, at the nearest place in a row that a wire from the driver reaches without crossing
# a partition; the repeater's own net is then treated the same way. the pass runs once before the
# latency plan, which then balances the trees with the repeaters in them, and once after it for
# the nets that the plan made
set block [ord::get_db_block]
set ::reach_dbu [$block getDbUnitsPerMicron]
set ::reach_master [[ord::get_db] findMaster $::env(SBC_REACH_BUFFER)]
if {$::reach_master eq "NULL"} {
  utl::error FLW 951 "no cell $::env(SBC_REACH_BUFFER) for the clock repeaters"
}
if {![info exists ::reach_count]} {
  set ::reach_count 0
  set ::reach_planned {}
}
set reach_first $::reach_count
set ::reach_unmet {}
set ::reach_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::reach_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc reach_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the partitions, which the top's clock wires cross only north to south on M7
set ::reach_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SBC_CTS_SINK_BLOCKS)} {
    set box [$inst getBBox]
    lappend ::reach_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# whether a straight wire along x or y runs through a partition
proc reach_crosses {x0 y0 x1 y1} {
  foreach box $::reach_blocks {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1 && max(min($x0, $x1), $bx0) < min(max($x0, $x1), $bx1)} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1 && max(min($y0, $y1), $by0) < min(max($y0, $y1), $by1)} {
      return 1
    }
  }
  return 0
}

# whether one of the two L-shaped wires between two points keeps clear of the partitions
proc reach_open {x0 y0 x1 y1} {
  expr {(![reach_crosses $x0 $y0 $x1 $y0] && ![reach_crosses $x1 $y0 $x1 $y1])
        || (![reach_crosses $x0 $y0 $x0 $y1] && ![reach_crosses $x0 $y1 $x1 $y1])}
}

# the nearest point within a row to x y that stands no farther than most from cx cy and that an
# L-shaped wire from the driver at dx dy reaches clear of the partitions, so that the memories and
# the channel take no repeater and no wire runs across a partition; empty where no row has one
proc reach_row_point {x y cx cy most dx dy} {
  set best ""
  foreach box $::reach_rows {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    if {abs($cx - $px) + abs($cy - $py) > $most} { continue }
    if {$best ne "" && abs($px - $x) + abs($py - $y) >= [lindex $best 0]} { continue }
    if {![reach_open $dx $dy $px $py]} { continue }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lrange $best 1 2
}

proc reach_strong {master} {
  foreach pattern $::env(SBC_REACH_STRONG) {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

proc reach_net {net depth} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { return }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set limit [expr {round(([reach_strong $master] ? $::env(SBC_CLOCK_REACH) : $::env(SBC_CLOCK_REACH_GATE)) * $::reach_dbu)}]
  lassign [reach_centre $driver] px py

  # loads beyond the reach, by side
  set sides {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [reach_centre $iterm] x y
    set dx [expr {$x - $px}]
    set dy [expr {$y - $py}]
    if {abs($dx) + abs($dy) <= $limit} { continue }
    set side [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
    dict lappend sides $side [list $iterm $x $y]
  }
  if {![dict size $sides]} { return }
  if {$depth > 12} {
    utl::error FLW 952 "no clock reach for [$net getName] after 12 levels of repeaters"
  }

  dict for {side loads} $sides {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    set share [expr {min(1.0, 0.9 * $limit / $distance)}]
    # the repeater stands at least a quarter of the reach nearer to the loads than the driver, at
    # the place in a row nearest to the point on the way. in the channel that is its piece of rows,
    # or the strip that the wire enters. where there is none, the wire stays as it is and is named
    set point [reach_row_point [expr {round($px + ($cx - $px) * $share)}] [expr {round($py + ($cy - $py) * $share)}] \
      $cx $cy [expr {$distance - $limit / 4}] $px $py]
    if {![llength $point]} {
      lappend ::reach_unmet [format "%s (%.1f um)" [$net getName] [expr {$distance / $::reach_dbu}]]
      continue
    }
    lassign $point x y

    set buffer [odb::dbInst_create [ord::get_db_block] $::reach_master clkbuf_reach_$::reach_count]
    set feed [odb::dbNet_create [ord::get_db_block] clknet_reach_$::reach_count]
    incr ::reach_count
    $feed setSigType CLOCK
    # a load that is kept from changes, such as a partition's clock gate, is let through here for
    # the repeater
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    foreach load $loads {
      set iterm [lindex $load 0]
      set load_inst [$iterm getInst]
      set load_kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $feed
      $load_inst setDoNotTouch $load_kept
    }
    $buffer setLocation [expr {$x - [$::reach_master getWidth] / 2}] [expr {$y - [$::reach_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::reach_planned [list $buffer $x $y]
    reach_net $feed [expr {$depth + 1}]
  }
}

# the trunk's own nets, which are kept from changes, have their repeaters from the trunk's step
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    lappend nets $net
  }
}
foreach net $nets {
  reach_net $net 0
}
puts [format "clock reach: %d repeaters on %d clock nets, reach %s um from buffers and %s um from other drivers" \
  [expr {$::reach_count - $reach_first}] [llength $nets] $::env(SBC_CLOCK_REACH) $::env(SBC_CLOCK_REACH_GATE)]
foreach unmet $::reach_unmet {
  puts "clock reach: no place for a repeater on $unmet"
}
global_connect
