# partition pins
# ingress on the outer (north) edge over the link receiver, all others at the middle of the
# inner (south) edge that faces the spine; the south row is mirrored at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]

set outer {}
foreach port [get_ports $::env(SBC_PINS_OUTER)] {
  lappend outer [get_full_name $port]
}
set inner {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $outer $name] < 0} {
    lappend inner $name
  }
}
set outer [lsort -dictionary $outer]
set inner [lsort -dictionary $inner]

proc span {centre width} {
  return [format "%.3f-%.3f" [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
}

set centre [expr {($die_x0 + $die_x1) / 2}]
set outer_region [span $centre [expr {$::env(SBC_PINS_OUTER_SPAN) * $die_width}]]
set inner_region [span $centre [expr {$::env(SBC_PINS_INNER_SPAN) * $die_width}]]
puts "pins: [llength $outer] on top:$outer_region, [llength $inner] on bottom:$inner_region"

# ingress pins are spread evenly over the outer span in name order, on the vertical layer's tracks,
# so that the top's port pins can stand straight above them
set layer [[ord::get_db_tech] findLayer $::env(SBC_PIN_LAYER_V)]
set grid [$block findTrackGrid $layer]
set track_origin [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
set outer_span [expr {$::env(SBC_PINS_OUTER_SPAN) * $die_width}]
set outer_step [expr {$outer_span / [llength $outer]}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set index 0
foreach name $outer {
  set x [expr {$centre - $outer_span / 2 + ($index + 0.5) * $outer_step}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $::env(SBC_PIN_LAYER_V) -location [list $x $die_y1] -force_to_die_boundary
  incr index
}

set_io_pin_constraint -pin_names $inner -region bottom:$inner_region
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# fixed, so that the placement stage's pin step leaves them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
