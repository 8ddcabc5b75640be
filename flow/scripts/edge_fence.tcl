source [file join [file dirname [info script]] read_constraints.tcl]

# die edge strips
# the strips between the partitions' outer edges and the die edges are a fence for the ingress
# port buffers and the credit registers. legalised into them, spine cells from the crowded
# channels beside the corner-turn row wired across the partitions on M7, where the partitions'
# power via stacks and the reserved bands leave no track
proc edge_strips {block} {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south [$die yMax]
  set north [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set north [expr {max($north, [$box yMax])}]
    } else {
      set south [expr {min($south, [$box yMin])}]
    }
  }
  list [list [$die xMin] [$die yMin] [$die xMax] $south] [list [$die xMin] $north [$die xMax] [$die yMax]]
}

proc in_strips {inst strips} {
  lassign [$inst getLocation] x y
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc ingress_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach term [$net getBTerms] {
      if {[string match $::env(SBC_PINS_STRAIGHT) [$term getName]]} { return 1 }
    }
  }
  return 0
}

set block [ord::get_db_block]
set strips [edge_strips $block]
set group [$block findGroup edge_strips]
if {$group eq "NULL"} {
  set region [odb::dbRegion_create $block edge_strips]
  $region setRegionType EXCLUSIVE
  foreach strip $strips {
    odb::dbBox_create $region {*}$strip
  }
  set group [odb::dbGroup_create $region edge_strips]
}

# members: the ingress cells, the fixed credit registers, and cells added since in the strips
# on the nets of members, such as a hold buffer in front of a credit register
set members [$group getInsts]
set added 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
  set member [ingress_cell $inst]
  if {!$member && [in_strips $inst $strips]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      set member 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        if {[[$other getInst] getGroup] eq $group} { set member 1 }
      }
    }
  }
  if {$member} {
    $group addInst $inst
    incr added
  }
}
puts "edge strips: [llength [$group getInsts]] cells in the fence, $added added"
