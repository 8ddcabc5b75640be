# partition pins
# ingress and scan on the outer (west) edge over the link receiver, all others at the middle of the
# inner (east) edge that faces the spine, with the clocks at its centre; the east column is
# mirrored at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_height [expr {$die_y1 - $die_y0}]

set outer {}
foreach pattern $::env(SBC_PINS_OUTER) {
  foreach port [get_ports $pattern] {
    lappend outer [get_full_name $port]
  }
}
set clocks {}
foreach pattern $::env(SBC_PINS_CLOCK) {
  foreach port [get_ports $pattern] {
    lappend clocks [get_full_name $port]
  }
}
set inner {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $outer $name] < 0 && [lsearch -exact $clocks $name] < 0} {
    lappend inner $name
  }
}
set outer [lsort -dictionary $outer]
set inner [lsort -dictionary $inner]

proc span {centre width} {
  return [format "%.3f-%.3f" [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
}

set centre [expr {($die_y0 + $die_y1) / 2}]
set inner_region [span $centre [expr {$::env(SBC_PINS_INNER_SPAN) * $die_height}]]
puts "pins: [llength $outer] on left, [llength $clocks] clocks and [llength $inner] others on right:$inner_region"

# outer pins are spread evenly over the outer span in name order, on the horizontal layer's tracks,
# so that the top's port pins can stand straight beside them
set layer [[ord::get_db_tech] findLayer $::env(SBC_PIN_LAYER_H)]
set grid [$block findTrackGrid $layer]
set track_origin [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu}]
set outer_span [expr {$::env(SBC_PINS_OUTER_SPAN) * $die_height}]
set outer_step [expr {$outer_span / [llength $outer]}]
set index 0
foreach name $outer {
  set y [expr {$centre - $outer_span / 2 + ($index + 0.5) * $outer_step}]
  set y [expr {$track_origin + round(($y - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $::env(SBC_PIN_LAYER_H) -location [list $die_x0 $y] -force_to_die_boundary
  incr index
}

# clock pins at the centre of the inner edge, four tracks apart
set index 0
foreach name $clocks {
  set y [expr {$centre + ($index - ([llength $clocks] - 1) / 2.0) * 4 * $track_pitch}]
  set y [expr {$track_origin + round(($y - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $::env(SBC_PIN_LAYER_H) -location [list $die_x1 $y] -force_to_die_boundary
  incr index
}

set_io_pin_constraint -pin_names $inner -region right:$inner_region
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# fixed, so that the placement stage's pin step leaves them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
