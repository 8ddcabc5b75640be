# top pins
# each ingress and partition scan port stands on the die edge straight beside the partition pin
# that it feeds, so its wire is a short run on the same layer. the egress stands at the spine's
# north end, the top's own scan ports at its south end, and all other ports on the west edge
# within the channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_centre [expr {($die_x0 + $die_x1) / 2}]
set die_middle [expr {($die_y0 + $die_y1) / 2}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set straight 0
set west {}
set north {}
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} { continue }
  set partition_pin ""
  if {[matches_any $name $::env(SBC_PINS_STRAIGHT)]} {
    # a credit port is driven by its register, perhaps through an inverter, and the register's
    # data comes from the partition pin
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
          if {![$iterm isOutputSignal]} { continue }
          foreach input {D A} {
            set pin [[$iterm getInst] findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact $nets [$pin getNet]] < 0} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(SBC_PARTITION)
            && [matches_any [[$iterm getMTerm] getName] [concat $::env(SBC_PINS_STRAIGHT_PARTITION) $::env(SBC_CREDIT_PIN)]]} {
          set partition_pin $iterm
        }
      }
    }
  }
  if {$partition_pin eq ""} {
    if {[matches_any $name $::env(SBC_PINS_NORTH)]} {
      lappend north $name
    } elseif {[matches_any $name $::env(SBC_PINS_SOUTH)]} {
      lappend south $name
    } else {
      lappend west $name
    }
    continue
  }
  set box [$partition_pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu < $die_centre ? $die_x0 : $die_x1}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # a credit leaves its partition on the inner edge, and its register stands in the spine, so
  # its wire reaches the die edge through the channel. the port stands at the end of the
  # partition nearer to the channel, clear of the ingress pins
  if {[string match $::env(SBC_CREDIT_PIN) [[$partition_pin getMTerm] getName]]} {
    set part_box [[$partition_pin getInst] getBBox]
    set low [expr {double([$part_box yMin]) / $dbu}]
    set high [expr {double([$part_box yMax]) / $dbu}]
    set y [expr {abs($low - $die_middle) < abs($high - $die_middle) ? $low + $::env(SBC_CREDIT_PIN_INSET) : $high - $::env(SBC_CREDIT_PIN_INSET)}]
  }
  place_pin -pin_name $name -layer $::env(SBC_PIN_LAYER_H) -location [list $x $y] -force_to_die_boundary
  incr straight
}

# spine and channel, as placed
set spine_x0 $die_x0
set spine_x1 $die_x1
set west_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  set box [$inst getBBox]
  if {[$box xMax] / $dbu < $die_centre} {
    set spine_x0 [expr {max($spine_x0, double([$box xMax]) / $dbu)}]
    lappend west_boxes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  } else {
    set spine_x1 [expr {min($spine_x1, double([$box xMin]) / $dbu)}]
  }
}
set channel_y0 $die_y0
set channel_y1 $die_y0
foreach lower [lrange [lsort -real -index 0 $west_boxes] 0 end-1] upper [lrange [lsort -real -index 0 $west_boxes] 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > $channel_y1 - $channel_y0} {
    set channel_y0 [lindex $lower 1]
    set channel_y1 [lindex $upper 0]
  }
}
puts [format "pins: %d straight beside partition pins; %d on the west edge from %.2f to %.2f um, %d north and %d south from %.2f to %.2f um" \
  $straight [llength $west] $channel_y0 $channel_y1 [llength $north] [llength $south] $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $west -region left:[format "%.3f-%.3f" $channel_y0 $channel_y1]
set_io_pin_constraint -pin_names $north -region top:[format "%.3f-%.3f" [expr {$spine_x0 + 2}] [expr {$spine_x1 - 2}]]
set_io_pin_constraint -pin_names $south -region bottom:[format "%.3f-%.3f" [expr {$spine_x0 + 2}] [expr {$spine_x1 - 2}]]
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

# fixed, so that the placement stage's pin step leaves them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
