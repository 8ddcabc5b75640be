# partitions and corner-turn memories
# partitions stand in two columns of four beside the spine, the west column R0 and the east
# column MY, so that every ingress edge faces the die edge; the channel crosses both columns
# between the second and third rows. the corner-turn memories stand in the spine as two
# back-to-back columns of six, centred on the die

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

set edge_x $::env(SBC_EDGE_X)
set edge_y $::env(SBC_EDGE_Y)
set channel $::env(SBC_CHANNEL)
lassign [size_of [lindex $partitions 0 1]] part_width part_height
lassign $::env(SBC_PARTITION_ORIENT) west_orient east_orient

# partitions
# rows from the north: 0 and 1 above the channel, 2 and 3 below it
set index 0
foreach entry $partitions {
  lassign $entry name inst
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set y [expr {$die_y1 - $edge_y - ($row + 1) * $part_height - ($row >= 2 ? $channel : 0)}]
  set y [snap $y 2.16]
  if {$column == 0} {
    set x [snap $edge_x 0.432]
    set orientation $west_orient
  } else {
    set x [snap [expr {$die_x1 - $edge_x - $part_width}] 0.432]
    set orientation $east_orient
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-12s %-4s (%.3f, %.3f)" $name $orientation $x $y]
  incr index
}
set spine_x0 [expr {[snap $edge_x 0.432] + $part_width}]
set spine_x1 [snap [expr {$die_x1 - $edge_x - $part_width}] 0.432]

# channel
# the channel carries the west pins' wires to the spine, and the one across the east column
# nothing. spine logic that the placer spread into the west one put 457 nets across its mouth,
# where global routing counts 376 tracks, so both take no cells between the edge strips and the
# spine
set channel_y1 [expr {[snap [expr {$die_y1 - $edge_y - 2 * $part_height}] 2.16]}]
set channel_y0 [expr {$channel_y1 - $channel}]
# a piece at the west one's middle keeps its rows for the clock trunk's repeater. without it the
# trunk's first buffer drove the 120 um channel alone, with 117 ps of slew at the far end. the tap
# step cuts the rows MACRO_ROWS_HALO_X short of each blockage and dropped what was left of a piece
# of 4.32 um, so the piece is 4.32 um with that halo, in steps of 0.432 um, added on each side
set island_halo [expr {ceil($::env(MACRO_ROWS_HALO_X) / 0.432) * 0.432}]
set island_x0 [snap [expr {($edge_x + $spine_x0) / 2 - 2.16 - $island_halo}] 0.432]
set island_x1 [expr {$island_x0 + 4.32 + 2 * $island_halo}]
foreach {x0 x1} [list [expr {$edge_x}] $island_x0 $island_x1 $spine_x0 $spine_x1 [expr {$die_x1 - $edge_x}]] {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
}
# the channel's rows keep only their pieces in the edge strips and the spine, so no tap stands
# under the blockages
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($channel_y0 * $dbu) || [$box yMax] > round($channel_y1 * $dbu)} { continue }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set x_min [$box xMin]
  set x_max [$box xMax]
  odb::dbRow_destroy $row
  set index 0
  foreach {x0 x1} [list $x_min [expr {round($edge_x * $dbu)}] [expr {round($island_x0 * $dbu)}] \
      [expr {round($island_x1 * $dbu)}] [expr {round($spine_x0 * $dbu)}] \
      [expr {round($spine_x1 * $dbu)}] [expr {round(($die_x1 - $edge_x) * $dbu)}] $x_max] {
    set x0 [expr {$x_min + int(ceil(double($x0 - $x_min) / $site_width)) * $site_width}]
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites <= 0} { continue }
    odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr index
  }
  incr kept
}
puts [format "channel: y = %.2f to %.2f um, blocked for cells beside the partitions, %d rows cut" $channel_y0 $channel_y1 $kept]

# corner-turn columns
# column c of the buffer reads memories c and c + 6 into one register, so the two stand one
# above the other, with their pins on the same logic strip: columns 0 to 2 in the west column of
# memories, 3 to 5 in the east. the middle pair stands either side of the open middle
foreach entry $corner_turn {
  lassign $entry name inst
  if {![regexp {g_mem\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 934 "no corner-turn index in $name"
  }
  dict set by_index $index $inst
}
lassign [size_of [lindex $corner_turn 0 1]] macro_width macro_height
set centre_x [snap [expr {($spine_x0 + $spine_x1) / 2}] 0.432]
# memories one above the other keep a gap, because pins at their edges shorted across the seam.
# the middle of each column is left open for the cross-port sum, which spread along the 8 um strips
# missed setup by 97 ps at placement
set memory_gap $::env(SBC_CORNER_TURN_GAP)
set middle_gap $::env(SBC_CORNER_TURN_MIDDLE)
set memory_pitch [expr {$macro_height + $memory_gap}]
set stack_height [expr {6 * $macro_height + 4 * $memory_gap + $middle_gap}]
set stack_y0 [snap [expr {($die_y1 - $stack_height) / 2}] 2.16]
set middle_y0 [expr {$stack_y0 + 3 * $macro_height + 2 * $memory_gap}]
set middle_y1 [expr {$middle_y0 + $middle_gap}]
lassign $::env(SBC_CORNER_TURN_ORIENT) memory_west_orient memory_east_orient
puts [format "spine: %.3f to %.3f um, memory columns %.3f to %.3f um, from y = %.2f to %.2f um" \
  $spine_x0 $spine_x1 [expr {$centre_x - $macro_width}] [expr {$centre_x + $macro_width}] \
  $stack_y0 [expr {$stack_y0 + $stack_height}]]
if {$centre_x - $macro_width < $spine_x0 + 2 || $centre_x + $macro_width > $spine_x1 - 2} {
  utl::error FLW 933 "the spine is too narrow for two columns of corner-turn memories"
}

for {set column 0} {$column < 6} {incr column} {
  set east [expr {$column >= 3}]
  set level [expr {$column % 3}]
  set x [expr {$east ? $centre_x : $centre_x - [snap [expr {$macro_width + 0.216}] 0.432]}]
  set orientation [expr {$east ? $memory_east_orient : $memory_west_orient}]
  foreach index [list $column [expr {$column + 6}]] offset {1 0} {
    set inst [dict get $by_index $index]
    set position [expr {2 * (2 - $level) + $offset}]
    set y [expr {$stack_y0 + $position * $memory_pitch + ($position >= 3 ? $middle_gap - $memory_gap : 0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "  %-24s %-2s (%.3f, %.3f)" [$inst getName] $orientation $x $y]
  }
}

source [file join [file dirname [info script]] row_bands.tcl]
