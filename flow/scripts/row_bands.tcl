# row fences
# the first step of the cross-port sum adds the partial sums of ports c and c + 4, which face each
# other across the spine in row c. left free, the placer pulled those adders 250 um toward the
# later steps, and their inputs missed setup by 40 ps on the wire back. each row's adders, their
# input registers and the logic between stand in a fence in a logic strip, at the row's end
# nearer the die's middle where the second step adds the four pairs, and sized for the cells at
# SBC_ROW_DENSITY. a fence as tall as the row across the spine kept the
# other cells out of the whole spine
proc fan_in {inst members_name} {
  upvar $members_name members
  set front [list $inst]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
        set net [$iterm getNet]
        # scan enables and resets reach every register, and are no part of the adders
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set source [$driver getInst]
          if {[dict exists $members $source] || [[$source getMaster] getType] ne "CORE"} { continue }
          if {[string match TIE* [[$source getMaster] getName]]} { continue }
          dict set members $source 1
          if {![[$source getMaster] isSequential]} { lappend next $source }
        }
      }
    }
    set front $next
  }
}

set block [ord::get_db_block]
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SBC_PARTITION)} { continue }
  if {[regexp {(\d+)$} [$inst getName] -> port] && $port < 4} {
    set box [$inst getBBox]
    dict set row_boxes $port [list [$box yMin] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set fence_x0 [expr {round(($spine_x0 + 0.5) * $dbu)}]
set fence_x1 $fence_x0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne $::env(SBC_PARTITION)} {
    set box [$inst getBBox]
    if {$fence_x1 == $fence_x0 || [$box xMin] < $fence_x1} { set fence_x1 [$box xMin] }
  }
}
set fence_x1 [expr {$fence_x1 - round(1.0 * $dbu)}]
# odd rows in the east strip, so each strip takes two
set east_x1 [expr {round(($spine_x1 - 0.5) * $dbu)}]
set east_x0 $east_x1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne $::env(SBC_PARTITION)} {
    set box [$inst getBBox]
    if {[$box xMax] > $east_x0 || $east_x0 == $east_x1} { set east_x0 [$box xMax] }
  }
}
set east_x0 [expr {$east_x0 + round(1.0 * $dbu)}]

dict for {row band} $row_boxes {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach base $::env(SBC_ROW_REGISTERS) {
      if {[string match "$base\\\[$row\\\]*" $name]} {
        dict set members $inst 1
      }
    }
  }
  set seeds [dict keys $members]
  foreach seed $seeds {
    fan_in $seed members
  }
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $band low high
  # clear of the open middle of the memory columns
  set gap_low [expr {round($middle_y0 * $dbu)}]
  set gap_high [expr {round($middle_y1 * $dbu)}]
  if {$high > $gap_low && $low < $gap_low} { set high $gap_low }
  if {$low < $gap_high && $high > $gap_high} { set low $gap_high }
  lassign [expr {$row % 2 ? [list $east_x0 $east_x1] : [list $fence_x0 $fence_x1]}] x0 x1
  set height [expr {$area / $::env(SBC_ROW_DENSITY) / ($x1 - $x0)}]
  set pitch [expr {round(2.16 * $dbu)}]
  set height [expr {int(ceil($height / $pitch)) * $pitch}]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set centre [expr {min(max($middle, $low + $height / 2), $high - $height / 2)}]
  set y0 [expr {($centre - $height / 2) / $pitch * $pitch}]
  set y1 [expr {$y0 + $height}]
  set region [odb::dbRegion_create $block row_$row]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region row_$row]
  foreach inst [dict keys $members] {
    if {[$inst getGroup] eq "NULL"} {
      $region addInst $inst
      $group addInst $inst
    }
  }
  puts [format "row fence %d: %d registers and %d cells in all, %.0f um2, x = %.2f to %.2f um, y = %.2f to %.2f um" \
    $row [llength $seeds] [dict size $members] [expr {$area / $dbu / $dbu}] [expr {double($x0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# south end
# the spine's end south of the memories stood empty while its strips overflowed, so the
# late-sample counters, whose inputs are registered flags and whose reads are slow, stand there
set members {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
  foreach pattern $::env(SBC_SOUTH_UNITS) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend members $inst }
  }
}
if {[llength $members]} {
  set region [odb::dbRegion_create $block south_end]
  odb::dbBox_create $region [expr {round(($spine_x0 + 0.5) * $dbu)}] [expr {round(4.32 * $dbu)}] \
    [expr {round(($spine_x1 - 0.5) * $dbu)}] [expr {round(($stack_y0 - 1.0) * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region south_end]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "south end: %d cells below y = %.2f um" [llength $members] [expr {$stack_y0 - 1.0}]]
}

# middle
# the later steps of the cross-port sum stand in the open middle of the
# memory columns, where the four rows' pairs meet
set members {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
  foreach pattern $::env(SBC_MIDDLE_UNITS) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend members $inst }
  }
}
if {[llength $members]} {
  set region [odb::dbRegion_create $block middle]
  odb::dbBox_create $region [expr {round(($spine_x0 + 0.5) * $dbu)}] [expr {round(($middle_y0 + 1.08) * $dbu)}] \
    [expr {round(($spine_x1 - 0.5) * $dbu)}] [expr {round(($middle_y1 - 1.08) * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region middle]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "middle: %d cells from y = %.2f to %.2f um" [llength $members] $middle_y0 $middle_y1]
}
