# partitions and corner-turn macros
# partitions stand in two rows of four, west to east, north row R0 and south row MX, so that
# every ingress edge faces out; the corner-turn macros stand in the spine between the rows as one
# row of six facing pairs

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

# corner-turn pairs
# column c of the buffer reads macros c and c + 6 into one register, so they form a pair: c on
# the west side, mirrored, and c + 6 on the east side, with both pin edges on the shared channel
# where that register stands
foreach entry $corner_turn {
  lassign $entry name inst
  if {![regexp {g_mem\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 934 "no corner-turn index in $name"
  }
  dict set by_index $index $inst
}
set pairs {}
for {set column 0} {$column < 6} {incr column} {
  lappend pairs [list [dict get $by_index $column] [dict get $by_index [expr {$column + 6}]]]
}
lassign [size_of [lindex $corner_turn 0 1]] macro_width macro_height
set pin_channel $::env(SBC_CORNER_TURN_PIN_CHANNEL)
set pair_gap $::env(SBC_CORNER_TURN_PAIR_GAP)
set pair_pitch [snap [expr {2 * $macro_width + $pin_channel + $pair_gap}] 0.432]
set mate_offset [snap [expr {$macro_width + $pin_channel}] 0.432]
set row_length [expr {5 * $pair_pitch + $mate_offset + $macro_width}]

# position along the spine
# the reader feeds egr_axis at the west end and the writer is fed from xport_acc at mid-spine.
# the row therefore starts just east of the room that the west-end units need and runs toward
# mid-spine, so neither the read pipeline nor the write bus is longer than the row, and the
# spine's east half stays free for the cross-port sum and the sequencer
set west_area 0.0
foreach inst [$block getInsts] {
  foreach unit $::env(SBC_WEST_UNITS) {
    if {[string match $unit.* [$inst getName]]} {
      set master [$inst getMaster]
      set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
set spine_height [expr {$spine_y1 - $spine_y0}]
set west_room [expr {$west_area * (1 + $::env(SBC_BUFFER_MARGIN)) / $::env(SBC_UTILIZATION) / $spine_height}]
set row_x0 [snap [expr {$x0 + $west_room}] 0.432]
set row_y0 [snap [expr {($spine_y0 + $spine_y1 - $macro_height) / 2}] 2.16]
puts [format "spine: %.2f to %.2f um; west-end units %.0f um2, so the corner-turn row runs from x = %.2f to %.2f um (mid-spine %.2f um)" \
  $spine_y0 $spine_y1 $west_area $row_x0 [expr {$row_x0 + $row_length}] [expr {($x0 + $spine_x1) / 2}]]
if {$row_y0 < $spine_y0 || $row_y0 + $macro_height > $spine_y1 || $row_x0 + $row_length > $spine_x1} {
  utl::error FLW 933 "the spine is too small for the row of corner-turn pairs"
}

lassign $::env(SBC_CORNER_TURN_ORIENT) west_orient east_orient
set column 0
foreach pair $pairs {
  set x [expr {$row_x0 + $column * $pair_pitch}]
  foreach inst $pair offset [list 0 $mate_offset] orientation [list $west_orient $east_orient] {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] $row_y0] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "  %-24s %-2s (%.3f, %.3f)" [$inst getName] $orientation [expr {$x + $offset}] $row_y0]
  }
  incr column
}

# pin channels
# each channel is a fence for its column's read registers and the multiplexers in front of
# them, so that both macros' read data stay inside it, and the rest of the spine's logic stays
# out. left free, the placer packed the cross-port sum into one channel near the partitions'
# centre, whose wires can leave only on M6 over the macros; kept out by soft blockages, the read
# registers went with it and their 1,500 read data wires overflowed M6 instead
proc column_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} { continue }
    lappend cells $inst
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} { continue }
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential]} {
        lappend cells $driver
      }
    }
  }
  return [lsort -unique $cells]
}

for {set column 0} {$column < 6} {incr column} {
  set left [expr {round(($row_x0 + $column * $pair_pitch + $macro_width) * $dbu)}]
  set right [expr {round(($row_x0 + $column * $pair_pitch + $mate_offset) * $dbu)}]
  set region [odb::dbRegion_create $block column_$column]
  odb::dbBox_create $region $left [expr {round($row_y0 * $dbu)}] $right [expr {round(($row_y0 + $macro_height) * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region column_$column]
  set cells [column_cells "$::env(SBC_CORNER_TURN_COLUMN)\\\[$column\\\].*"]
  foreach inst $cells {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "  column %d: %d cells fenced in its pin channel" $column [llength $cells]]
}

# the row pieces in the channels between partitions are too short for taps, so the row halo
# must take them away whole and leave the channels to the wires
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 932 "channel $channel um keeps rows that get no taps; widen MACRO_ROWS_HALO_X"
}
