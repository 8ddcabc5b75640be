# scan stitch along the clock tree
# chains never mix clock domains or edges, so no lockup latch is needed; each domain gets a share
# of the free scan ports by its flop count

# with SBC_SCAN_STAGE = cts the chains wait for the tree, and the call after global placement
# leaves the database as it is
if {[info exists ::env(SBC_SCAN_STAGE)] && $::env(SBC_SCAN_STAGE) eq "cts"
    && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  puts "scan stitch: left to the clock-tree stage"
  return
}

set block [ord::get_db_block]
set max_length $::env(SBC_SCAN_MAX_LENGTH)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# clock cells: buffers and inverters pass the clock from A to Y, clock gates from CLK to GCLK
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} { return CLK }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return A }
  return ""
}

proc clock_output {inst} {
  if {[clock_input $inst] eq "CLK"} { return GCLK }
  return Y
}

# root of a clock net: the net of the port or cell behind the clock cells
proc clock_root {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return $net }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "" || [[$inst findITerm $input] getNet] eq "NULL"} { return $net }
    set net [[$inst findITerm $input] getNet]
  }
  return $net
}

proc root_name {net} {
  set ports [$net getBTerms]
  if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
  set driver [net_driver $net]
  if {$driver ne "NULL"} { return [[$driver getInst] getName] }
  return [$net getName]
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} { return $index }
  return -1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc pin_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc core_point {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# scan flops of one edge on a clock net, and the clock nets one cell further down
proc tree_loads {net edge} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp "^SDF${edge}x" [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {$pin eq [clock_input $inst]} {
      set output [[$inst findITerm [clock_output $inst]] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  list $flops $nets
}

# flop count and box of a subtree: {count xmin ymin xmax ymax}
proc flop_box {flops} {
  set box [list [llength $flops] 1e18 1e18 -1e18 -1e18]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lassign $box count xmin ymin xmax ymax
    set box [list $count [expr {min($xmin, $x)}] [expr {min($ymin, $y)}] [expr {max($xmax, $x)}] [expr {max($ymax, $y)}]]
  }
  return $box
}

proc tree_box {net edge} {
  lassign [tree_loads $net $edge] flops nets
  lassign [flop_box $flops] count xmin ymin xmax ymax
  foreach child $nets {
    lassign [tree_box $child $edge] child_count child_xmin child_ymin child_xmax child_ymax
    if {$child_count == 0} { continue }
    incr count $child_count
    set xmin [expr {min($xmin, $child_xmin)}]
    set ymin [expr {min($ymin, $child_ymin)}]
    set xmax [expr {max($xmax, $child_xmax)}]
    set ymax [expr {max($ymax, $child_ymax)}]
  }
  set ::tree_boxes($net) [list $count $xmin $ymin $xmax $ymax]
}

# distance from the walk's position to a box, then to the box's centre
proc box_distance {box} {
  lassign $::walk_position x y
  lassign $box count xmin ymin xmax ymax
  set outside [expr {max($xmin - $x, 0, $x - $xmax) + max($ymin - $y, 0, $y - $ymax)}]
  set centre [expr {abs(($xmin + $xmax) / 2.0 - $x) + abs(($ymin + $ymax) / 2.0 - $y)}]
  list $outside $centre
}

proc nearer {first second} {
  lassign $first first_outside first_centre
  lassign $second second_outside second_centre
  expr {$first_outside < $second_outside || ($first_outside == $second_outside && $first_centre < $second_centre)}
}

# walk down the tree, taking at each net the nearest of its own flops' leaf and its subtrees.
# consecutive leaves then share the deepest common branch that location allows, so their
# arrivals differ by little more than that branch's skew
proc tree_walk {net edge} {
  lassign [tree_loads $net $edge] flops nets
  set items {}
  if {[llength $flops]} {
    lappend items [list leaf $flops [flop_box $flops]]
  }
  foreach child $nets {
    if {[lindex $::tree_boxes($child) 0] > 0} {
      lappend items [list tree $child $::tree_boxes($child)]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance [box_distance [lindex $items 0 2]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set distance [box_distance [lindex $items $i 2]]
      if {[nearer $distance $best_distance]} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind object
    set items [lreplace $items $best $best]
    if {$kind eq "tree"} {
      tree_walk $object $edge
      continue
    }

    # flops of the leaf by location, nearest first
    set left $object
    while {[llength $left]} {
      lassign $::walk_position x y
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ::walk_order [list $inst $net]
      set ::walk_position [$inst getLocation]
    }
  }
}

set port_buffer [[ord::get_db] findMaster $::env(SBC_SCAN_PORT_BUFFER)]

# free scan ports: inputs that drive nothing yet, outputs driven by a tie cell or a buffer of one
set free_in {}
set free_out {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[string match $::env(SBC_SCAN_IN) $name] && [llength [$net getITerms]] == 0} {
    dict set free_in [bus_index $name] $term
  }
  if {[string match $::env(SBC_SCAN_OUT) $name]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { continue }
    set master [[$driver getInst] getMaster]
    set source $driver
    if {[regexp {^BUF} [$master getName]]} {
      set source [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      dict set free_out [bus_index $name] $term
    }
  }
}
set ports {}
foreach index [lsort -integer [dict keys $free_in]] {
  if {[dict exists $free_out $index]} { lappend ports $index }
}

# scan flops by domain
set counts {}
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} { continue }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain "[root_name $root] $edge"
  dict incr counts $domain
  dict set roots $domain $root
}
set total 0
dict for {domain count} $counts { incr total $count }
set chain_count [llength $ports]
if {$chain_count < [dict size $counts]} {
  utl::error FLW 921 "[dict size $counts] clock domains but $chain_count free scan ports"
}

# chains per domain: what the length limit needs, then each spare one to the domain with the longest chains
set shares {}
set given 0
dict for {domain count} $counts {
  set need [expr {max(1, int(ceil(double($count) / $max_length)))}]
  dict set shares $domain $need
  incr given $need
}
if {$given > $chain_count} {
  utl::error FLW 922 "$total flops need $given chains of at most $max_length, only $chain_count ports are free"
}
while {$given < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain count} $counts {
    set length [expr {double($count) / [dict get $shares $domain]}]
    if {$length > $longest_length} { set longest $domain; set longest_length $length }
  }
  dict incr shares $longest
  incr given
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain domain edge length leaf_changes first last"
set port_cursor 0
set all_changes 0
set freed {}
dict for {domain count} $counts {
  lassign $domain root_label edge
  set share [dict get $shares $domain]

  # walk from the domain's first scan input
  set root [dict get $roots $domain]
  array unset ::tree_boxes
  tree_box $root $edge
  set ::walk_order {}
  set ::walk_position [pin_centre [dict get $free_in [lindex $ports $port_cursor]]]
  tree_walk $root $edge
  if {[llength $::walk_order] != $count} {
    utl::error FLW 923 "the walk down the tree of $root_label reached [llength $::walk_order] of $count flops"
  }

  set size [expr {int(ceil(double($count) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set group [lrange $::walk_order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] == 0} { continue }

    # a chain never ends on the first stage of a synchronizer
    set last [lindex $group end 0]
    if {[matches_any [$last getName] $::env(SBC_SCAN_NO_END)]} {
      for {set i [expr {[llength $group] - 2}]} {$i >= 0} {incr i -1} {
        set moved [lindex $group $i]
        if {![matches_any [[lindex $moved 0] getName] $::env(SBC_SCAN_NO_END)]} {
          set group [lreplace $group $i $i]
          lappend group $moved
          break
        }
      }
    }

    # a chain that holds a flop of SBC_SCAN_LAST ends on it, so the sign-off's crossing entry for
    # the scan output names one register whatever order the walk takes
    if {[info exists ::env(SBC_SCAN_LAST)] && $::env(SBC_SCAN_LAST) ne ""} {
      for {set i 0} {$i < [llength $group] - 1} {incr i} {
        set moved [lindex $group $i]
        if {[matches_any [string map {\\ {}} [[lindex $moved 0] getName]] $::env(SBC_SCAN_LAST)]} {
          set group [lreplace $group $i $i]
          lappend group $moved
          break
        }
      }
    }

    set chain {}
    set changes 0
    set leaf ""
    foreach item $group {
      lassign $item inst net
      lappend chain $inst
      if {$leaf ne "" && $net ne $leaf} { incr changes }
      set leaf $net
    }
    incr all_changes $changes

    set index [lindex $ports $port_cursor]
    incr port_cursor

    # port buffer at the scan input
    set in_term [dict get $free_in $index]
    set in_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    set previous [odb::dbNet_create $block scan_in_net_$index]
    [$in_buffer findITerm A] connect [$in_term getNet]
    [$in_buffer findITerm Y] connect $previous
    $in_buffer setLocation {*}[core_point [pin_centre $in_term]]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1

    # SI read the flop's own output, which placement repair may have buffered for SI alone
    foreach inst $chain {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      if {$old ne "NULL" && [net_driver $old] ne "NULL"} {
        lappend freed [[[net_driver $old] getInst] getName]
      }
      set previous [[$inst findITerm QN] getNet]
    }

    # the scan output gets a net of its own under the port's name. the tie net that held it low
    # may also hold other ports and constant pins (a register that synthesis tied low through the
    # same cell), and placement may have named it after one of these ports, so it is renamed
    # first. a reader of the DEF would otherwise join the tie net to the port by its name
    set out_term [dict get $free_out $index]
    set out_name [$out_term getName]
    lappend freed [[[net_driver [$out_term getNet]] getInst] getName]
    $out_term disconnect
    set clash [$block findNet $out_name]
    if {$clash ne "NULL"} {
      $clash rename scan_tie_net_$index
    }
    set out_net [odb::dbNet_create $block $out_name]
    $out_term connect $out_net
    set out_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    # at the top the buffer stands at its port on the die edge, so that the wire from the chain's
    # end can be buffered by repair. next to the chain's end it drove that wire alone, with a slew
    # of 660 ps at the slow corner
    if {[info exists ::env(SBC_SCAN_BUFFER_AT_PORT)] && $::env(SBC_SCAN_BUFFER_AT_PORT)} {
      set pin_box [[lindex [$out_term getBPins] 0] getBBox]
      $out_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    } else {
      $out_buffer setLocation {*}[[lindex $chain end] getLocation]
    }
    $out_buffer setPlacementStatus PLACED
    $out_buffer setDoNotTouch 1
    puts $report "$index $root_label $edge [llength $chain] $changes [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  }
}
close $report

# tie cells and buffers that the stitch left driving nothing, and the nets they leave empty
set removed 0
set freed [lsort -unique $freed]
for {set i 0} {$i < [llength $freed]} {incr i} {
  set inst [$block findInst [lindex $freed $i]]
  if {$inst eq "NULL"} { continue }
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
  set used 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    lappend nets $net
    if {[$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      set used 1
    }
  }
  if {$used} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [net_driver $net] ne "NULL"} {
      lappend freed [[[net_driver $net] getInst] getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
  }
  incr removed
}

source [file join [file dirname [info script]] read_constraints.tcl]

puts "scan stitch: $total flops in $port_cursor chains of [dict size $counts] clock domains, $all_changes leaf changes, $removed cells removed, see scan_chains.rpt"
