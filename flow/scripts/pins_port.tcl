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

set_io_pin_constraint -pin_names $outer -region top:$outer_region -group -order
set_io_pin_constraint -pin_names $inner -region bottom:$inner_region
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
