# spine cells out of the die edge strips
# the strips between the die edges and the partitions are for the ingress buffers and the credit
# registers alone. global placement spreads crowded spine cells into them, and no top wire can
# reach them across a partition, so each such cell goes back to the spine strip nearest to it.
# a port buffer stays by its pin: moved, it strung an ingress bit across its partition twice
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}

proc port_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getBTermCount] > 0} { return 1 }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} { continue }
  lassign [$inst getLocation] x y
  if {$y >= $spine_y0 && $y < $spine_y1} { continue }
  if {[port_cell $inst]} { continue }
  set height [[$inst getMaster] getHeight]
  set y [expr {$y < $spine_y0 ? $spine_y0 : $spine_y1 - $height}]
  $inst setLocation $x $y
  incr moved
}
puts "edge strips: $moved spine cells moved back into the spine"

source [file join [file dirname [info script]] scan_stitch.tcl]
