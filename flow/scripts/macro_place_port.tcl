# alignment banks as two rows of two facing pairs
# the left bank of a pair is MY and the right one R0, so that both pin edges face the shared channel

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 901 "expected 8 alignment banks, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(SBC_BANK_PIN_CHANNEL)
set pair_gap $::env(SBC_BANK_PAIR_GAP)
set row_gap $::env(SBC_BANK_ROW_GAP)

# x on the placement site and M5 track grid, y on whole row pairs and M4 tracks
set x_grid 0.432
set y_grid 2.16

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set array_width [expr {4 * $width + 2 * $channel + $pair_gap}]
set array_height [expr {2 * $height + $row_gap}]
set x0 [snap [expr {($core_x0 + $core_x1 - $array_width) / 2}] $x_grid]
set y_centre [expr {$core_y0 + $::env(SBC_BANK_CENTER_Y) * ($core_y1 - $core_y0)}]
set y0 [snap [expr {$y_centre - $array_height / 2}] $y_grid]
set row_pitch [snap [expr {$height + $row_gap}] $y_grid]
set pair_pitch [snap [expr {2 * $width + $channel + $pair_gap}] $x_grid]
set mate_offset [snap [expr {$width + $channel}] $x_grid]

puts [format "banks: %d of %.2f x %.2f um, array %.1f x %.1f um at (%.2f, %.2f)" \
  [llength $banks] $width $height $array_width $array_height $x0 $y0]

# north row holds the first four banks, south row the last four
set index 0
foreach entry $banks {
  lassign $entry name inst
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$x0 + $pair * $pair_pitch + $side * $mate_offset}]
  set y [expr {$y0 + (1 - $row) * $row_pitch}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-28s %-2s (%.3f, %.3f)" $name $orientation $x $y]
  incr index
}

# pin channels
# logic is kept out of them in global placement, so that the hold and repair
# buffers of the bank pins can be legalised there
foreach pair {0 1} {
  set left [expr {$x0 + $pair * $pair_pitch + $width}]
  set right [expr {$x0 + $pair * $pair_pitch + $mate_offset}]
  set bottom $y0
  set top [expr {$y0 + $row_pitch + $height}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
  puts [format "  soft blockage over pin channel %d: %.2f to %.2f um" $pair $left $right]
}
