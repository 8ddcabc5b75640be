# M7 reservation
# bands of M7 tracks across the whole die are blocked for the chip's buses that cross above:
# SBC_M7_BAND_TRACKS of every SBC_M7_PERIOD_TRACKS, which is one third

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set band [expr {int($::env(SBC_M7_BAND_TRACKS))}]
set period [expr {int($::env(SBC_M7_PERIOD_TRACKS))}]

# vertical layer: its tracks are the grid's x lines
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half [expr {[$layer getWidth] / 2}]
set blocked 0
for {set first 0} {$first + $band <= [llength $tracks]} {incr first $period} {
  set x0 [expr {[lindex $tracks $first] - $pitch / 2}]
  set x1 [expr {[lindex $tracks [expr {$first + $band - 1}]] + $pitch / 2}]
  odb::dbObstruction_create $block $layer [expr {max($x0, [$die xMin])}] [$die yMin] \
    [expr {min($x1, [$die xMax])}] [$die yMax]
  incr blocked $band
}
puts [format "M7 reservation: %d of %d tracks blocked (%.1f%%)" $blocked [llength $tracks] \
  [expr {100.0 * $blocked / [llength $tracks]}]]
