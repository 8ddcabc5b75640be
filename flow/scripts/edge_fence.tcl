source [file join [file dirname [info script]] read_constraints.tcl]

# die edge strips
# the strips between the partitions' outer edges and the die edges are a fence for the ingress
# port buffers and the credit registers. legalised into them, spine cells from crowded strips
# wired across the partitions on M7, where the partitions' power via stacks and the reserved
# bands leave no track
proc edge_strips {block} {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west [$die xMax]
  set east [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
    set box [$inst getBBox]
    if {[$box xMin] > $middle} {
      set east [expr {max($east, [$box xMax])}]
    } else {
      set west [expr {min($west, [$box xMin])}]
    }
  }
  list [list [$die xMin] [$die yMin] $west [$die yMax]] [list $east [$die yMin] [$die xMax] [$die yMax]]
}

proc in_strips {inst strips} {
  lassign [$inst getLocation] x y
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# a cell on the net of a port in an edge strip
proc ingress_cell {inst strips} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { return 1 }
      }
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
set added 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
    set member [ingress_cell $inst $strips]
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
      set found 1
    }
  }
}
puts "edge strips: [llength [$group getInsts]] cells in the fence, $added added"
