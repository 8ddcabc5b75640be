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
        if {[[[$iterm getInst] getMaster] getName] eq $::env(SBC_PARTITION)} {
          set partition_pin $iterm
        }
      }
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

# the west pins stand at the end of the spine, between the partition rows. spread over the
# whole edge, they drew the egress logic and its buffers into the strips along the north and
# south edges, whose wires then crossed the partitions on M7
set spine_y0 $die_y0
set spine_y1 $die_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  set box [$inst getBBox]
  if {[$box yMin] / $dbu > $die_middle} {
    set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
  } else {
    set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
  }
}
puts [format "pins: %d straight over partition pins, %d on the west edge from %.2f to %.2f um" \
  $straight [llength $west] $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names $west -region left:$spine_y0-$spine_y1
place_pins -hor_layers $::env(SBC_PIN_LAYER_H) -ver_layers $::env(SBC_PIN_LAYER_V) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# fixed, so that the placement stage's pin step leaves them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# ingress credit registers
# each stands in the strip between the die edge and its partition, under the partition's credit
# pin. no top wire can cross a partition, whose M6 pins are joined to the M8 straps by via stacks
# through M7 along their whole length, so a credit register left to the placer in the spine
# strung its data wires across the partition and overflowed there
# the register stands clear of the rows that the tap step cuts around the partition. in the row
# next to the partition the tap step kept that row, whose M1 and M2 rails then overlapped the
# partition's obstruction along its outer edge
set row_halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set placed_credit 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  set pin [$inst findITerm $::env(SBC_CREDIT_PIN)]
  lassign [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]] pin_x pin_y
  set box [$inst getBBox]
  set north [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
  foreach load [[$pin getNet] getITerms] {
    set register [$load getInst]
    if {$register eq $inst || ![[$register getMaster] isSequential]} { continue }
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set inside [expr {$north ? [$row_box yMin] >= [$box yMax] : [$row_box yMax] <= [$box yMin]}]
      if {!$inside || [$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} { continue }
      set distance [expr {$north ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
      if {$distance <= $row_halo} { continue }
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 935 "no row beside [$inst getName] for [$register getName]"
    }
    set site [[$best getSite] getWidth]
    set origin [lindex [$best getOrigin] 0]
    set x [expr {$origin + round(double($pin_x - $origin) / $site) * $site}]
    $register setOrient [$best getOrient]
    $register setLocation $x [[$best getBBox] yMin]
    $register setPlacementStatus FIRM
    incr placed_credit
  }
}
puts "pins: $placed_credit credit registers beside their partitions' credit pins"
