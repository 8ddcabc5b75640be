# partitions and corner-turn macros
# partitions stand in two rows of four, west to east, north row R0 and south row MX, so that
# every ingress edge faces out; the corner-turn macros fill the spine between the rows in two
# rows of six, turned so that their pin edges face the spine's centre channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set partitions {}
set corner_turn {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  if {[[$inst getMaster] getName] eq $::env(SBC_PARTITION)} {
    lappend partitions [list [$inst getName] $inst]
  } else {
    lappend corner_turn [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set corner_turn [lsort -dictionary -index 0 $corner_turn]
if {[llength $partitions] != 8 || [llength $corner_turn] != 12} {
  utl::error FLW 931 "expected 8 partitions and 12 corner-turn macros, found [llength $partitions] and [llength $corner_turn]"
}

set edge $::env(SBC_EDGE)
set west $::env(SBC_WEST_STRIP)
set channel $::env(SBC_CHANNEL)
lassign [size_of [lindex $partitions 0 1]] part_width part_height
lassign $::env(SBC_PARTITION_ORIENT) north_orient south_orient

# partitions
set x0 [expr {$edge + $west}]
set index 0
foreach entry $partitions {
  lassign $entry name inst
  set column [expr {$index % 4}]
  set north [expr {$index < 4}]
  set x [snap [expr {$x0 + $column * ($part_width + $channel)}] 0.432]
  if {$north} {
    set y [snap [expr {$die_y1 - $edge - $part_height}] 2.16]
    set orientation $north_orient
  } else {
    set y [snap $edge 2.16]
    set orientation $south_orient
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-12s %-4s (%.3f, %.3f)" $name $orientation $x $y]
  incr index
}

# spine between the rows, as placed
set spine_y0 0
set spine_y1 $die_y1
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
  } else {
    set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
  }
}
set spine_x1 [expr {$x0 + 4 * $part_width + 3 * $channel}]
lassign $::env(SBC_CORNER_TURN_ORIENT) upper_orient lower_orient
lassign [size_of [lindex $corner_turn 0 1]] macro_width macro_height
set turned_width $macro_height
set turned_height $macro_width
set gap $::env(SBC_CORNER_TURN_GAP)
# each row of six stands edge to edge, centred in the spine: narrow row pockets between
# macros would get no power strap
set row_x0 [snap [expr {($x0 + $spine_x1 - 6 * $turned_width) / 2}] 0.432]
set step $turned_width
puts [format "spine: %.2f to %.2f um, corner-turn rows from x = %.2f um" $spine_y0 $spine_y1 $row_x0]
if {$row_x0 < $x0 || $spine_y1 - $spine_y0 < 2 * ($turned_height + $gap)} {
  utl::error FLW 933 "the spine is too small for two rows of six corner-turn macros"
}

set index 0
foreach entry $corner_turn {
  lassign $entry name inst
  set column [expr {$index % 6}]
  set upper [expr {$index < 6}]
  set x [expr {$row_x0 + $column * $step}]
  if {$upper} {
    set y [expr {floor(($spine_y1 - $gap - $turned_height) / 0.048) * 0.048}]
    set orientation $upper_orient
  } else {
    set y [expr {ceil(($spine_y0 + $gap) / 0.048) * 0.048}]
    set orientation $lower_orient
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-24s %-4s (%.3f, %.3f)" $name $orientation $x $y]
  incr index
}

# the row pieces in the channels between partitions are too short for taps, so the row halo
# must take them away whole and leave the channels to the wires
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 932 "channel $channel um keeps rows that get no taps; widen MACRO_ROWS_HALO_X"
}
