# scan stitch by location, after the first global placement
# chains never mix clock domains or edges, so no lockup latch is needed; each domain gets a share
# of the free scan ports by its flop count, and its flops are cut into bands by y and walked as a snake

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SBC_SCAN_MAX_LENGTH)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# clock root of a net: the port or cell behind buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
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
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} { continue }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  dict lappend domains "$root $edge" [list $inst [lindex $location 0] [lindex $location 1]]
}
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
set chain_count [llength $ports]
if {$chain_count < [dict size $domains]} {
  utl::error FLW 921 "[dict size $domains] clock domains but $chain_count free scan ports"
}

# chains per domain: what the length limit needs, then each spare one to the domain with the longest chains
set shares {}
set given 0
dict for {domain flops} $domains {
  set need [expr {max(1, int(ceil(double([llength $flops]) / $max_length)))}]
  dict set shares $domain $need
  incr given $need
}
if {$given > $chain_count} {
  utl::error FLW 922 "$total flops need $given chains of at most $max_length, only $chain_count ports are free"
}
while {$given < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$length > $longest_length} { set longest $domain; set longest_length $length }
  }
  dict incr shares $longest
  incr given
}
# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain domain edge length first last"
set port_cursor 0
set band_height [expr {10.0 * $dbu}]
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set flops [lsort -integer -index 2 $flops]
  set size [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set group [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] == 0} { continue }

    # snake through bands of 10 um
    set keyed {}
    foreach flop $group {
      lassign $flop inst x y
      set band [expr {int($y / $band_height)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $key]
    }
    set chain {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend chain [lindex $flop 0]
    }

    # a chain never ends on the first stage of a synchronizer
    set last [lindex $chain end]
    if {[matches_any [$last getName] $::env(SBC_SCAN_NO_END)]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        set moved [lindex $chain $i]
        if {![matches_any [$moved getName] $::env(SBC_SCAN_NO_END)]} {
          set chain [lreplace $chain $i $i]
          lappend chain $moved
          break
        }
      }
    }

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

    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the scan output gets a net of its own under the port's name. the tie net that held it low
    # may also hold other ports and constant pins (a register that synthesis tied low through the
    # same cell), and placement may have named it after one of these ports, so it is renamed
    # first. a reader of the DEF would otherwise join the tie net to the port by its name
    set out_term [dict get $free_out $index]
    set out_name [$out_term getName]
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
    lassign $domain root edge
    puts $report "$index $root $edge [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  }
}
close $report

# tie cells and buffers that no longer drive anything, and the nets they leave empty
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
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
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
      }
      set removed 1
    }
  }
}

source [file join [file dirname [info script]] read_constraints.tcl]

puts "scan stitch: $total flops in $port_cursor chains of [dict size $domains] clock domains, see scan_chains.rpt"
