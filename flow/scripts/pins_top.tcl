# top pins
# each ingress port stands on the die edge straight over the partition pin that it feeds, so its
# wire is a short run on the same layer; all other ports go to the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_middle [expr {($die_y0 + $die_y1) / 2}]
set layer $::env(SBC_PIN_LAYER_V)

set straight 0
set west {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set partition_pin ""
  if {[string match $::env(SBC_PINS_STRAIGHT) $name]} {
    # a credit leaves through a register and buffers of the top, so follow data and buffer
    # inputs a few cells back, never a clock or scan pin, which reach every partition
    set nets [list $net]
    for {set depth 0} {$depth < 6 && $partition_pin eq ""} {incr depth} {
      set next {}
      foreach search $nets {
        foreach iterm [$search getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] eq $::env(SBC_PARTITION)} {
            set partition_pin $iterm
          } elseif {[$iterm isOutputSignal]} {
            foreach input [$inst getITerms] {
              if {[[$input getMTerm] getName] in {D A} && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  if {$partition_pin eq ""} {
    lappend west $name
    continue
  }
  set box [$partition_pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu > $die_middle ? $die_y1 : $die_y0}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr straight
}

puts "pins: $straight straight over partition pins, [llength $west] on the west edge"
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# fixed, so that the placement stage's pin step leaves them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
