# spine cells out of the die edge strips
# the strips between the die edges and the partitions are for the ingress buffers and the credit
# registers alone. global placement spreads crowded spine cells into them, and no top wire can
# reach them across a partition, so each such cell goes back to the nearest spine edge at its
# height. a cell of the ingress, credit or scan paths stays: moved, a port buffer strung an
# ingress bit across its partition
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  set box [$inst getBBox]
  if {[$box xMin] > ([$die xMin] + [$die xMax]) / 2} {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  } else {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  }
}

# ingress and scan pins on the die's west and east edges, partition pins on their outer edges and the fixed credit
# registers are the anchors of the strips' cells
proc edge_anchors {inst} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set anchors {}
  if {[string match ICG* [[$inst getMaster] getName]]} { return {} }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      if {![matches_any [$term getName] $::env(SBC_PINS_STRAIGHT)]} { continue }
      if {[$box xMax] <= [$die xMin] + 1000 || [$box xMin] >= [$die xMax] - 1000} {
        lappend anchors [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [[$other getMTerm] getSigType] eq "CLOCK"} { continue }
      if {[$owner getPlacementStatus] eq "FIRM" && [[$owner getMaster] getType] ne "BLOCK"} {
        lappend anchors {*}[$owner getLocation]
      } elseif {[[$owner getMaster] getName] eq $::env(SBC_PARTITION)
          && [matches_any [[$other getMTerm] getName] $::env(SBC_PINS_STRAIGHT_PARTITION)]} {
        set box [$other getBBox]
        lappend anchors [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $anchors
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc in_partition {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

# cells of the ingress, credit and partition scan paths into the strip beside their anchors. left
# to global placement, port buffers stood in the spine, and repair strung buffers from there
# across the partition to the die edge
set strip_cells 0
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} { continue }
  set anchors [edge_anchors $inst]
  if {[llength $anchors]} {
    set xs {}
    set ys {}
    foreach {x y} $anchors { lappend xs $x; lappend ys $y }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x < $spine_x0 ? [$die xMin] : $x > $spine_x1 ? [$die xMax] - $width : $x}]
    $inst setLocation $x $y
    incr strip_cells
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $spine_x0 && $x < $spine_x1} { continue }
  # the channel across the west column is the west pins' way to the spine, and may keep its cells
  if {![in_partition [expr {$x < $spine_x0 ? $spine_x0 - 1 : $spine_x1 + 1}] $y]} { continue }
  set width [[$inst getMaster] getWidth]
  set x [expr {$x < $spine_x0 ? $spine_x0 : $spine_x1 - $width}]
  $inst setLocation $x $y
  incr moved
}
puts "edge strips: $strip_cells cells moved beside their pins, $moved spine cells moved back into the spine"

source [file join [file dirname [info script]] scan_stitch.tcl]
