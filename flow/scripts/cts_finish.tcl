set block [ord::get_db_block]

# memories onto the register tree
# each memory clock pin gets a copy of the leaf buffer of the nearest register on its own clock,
# placed at the pin and fed from the net one level above the leaf buffer's own, unless that is
# a trunk net. the level is skipped because the copy's input wire and the pin's 25 fF made a
# memory on the leaf's own net 15 to 30 ps later than its registers. trunk buffers are never
# copied
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { continue }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} { continue }
      lappend nets [$output getNet]
      if {[$inst isDoNotTouch]} { continue }
      foreach load [[$output getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict lappend found $inst [$load getInst]
        }
      }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set index 0
foreach entry $::sbc_memory_clocks {
  lassign $entry iterm root_name
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  dict for {leaf registers} [leaf_buffers [$block findNet $root_name]] {
    foreach register $registers {
      lassign [centre [$register getBBox]] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no register leaf of $root_name for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {![$driver isOutputSignal]
        || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {![$upper isDoNotTouch]} {
      set feed $upper
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s from a copy of %s, %.1f um from its nearest register" \
    [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
global_connect

# partition clock gates onto their taps
if {![info exists ::sbc_partition_gates]} {
  set ::sbc_partition_gates {}
}
foreach entry $::sbc_partition_gates {
  lassign $entry gate_name tap_name
  [[$block findInst $gate_name] findITerm CLK] connect [$block findNet $tap_name]
}
puts "clock tree: [llength $::sbc_partition_gates] partition clock gates on their taps"

detailed_placement

# balance after the tree
# arrivals are read on the functional clocks alone, before the merged constraints add scan_clk
if {[info exists ::env(SBC_MEAN_REGISTERS)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# port registers at the mean arrival
# sign-off holds the registers at a clock's ports within 5% of its period of the mean arrival of
# its registers. those of SBC_MEAN_REGISTERS take their clock from the trunk tree's net nearby
# whose arrival is nearest that mean
if {[info exists ::env(SBC_MEAN_REGISTERS)]} {
  set clock [get_clocks $::env(SBC_MEAN_CLOCK)]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set radius [expr {$::env(SBC_MEAN_RADIUS) * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![matches_any [string map {\\ {}} [$inst getName]] $::env(SBC_MEAN_REGISTERS)]} { continue }
    lassign [$inst getLocation] x y
    set best ""
    foreach buffer [$block getInsts] {
      set output [$buffer findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || ![string match $::env(SBC_MEAN_NETS) [$net getName]]} { continue }
      lassign [$buffer getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) > $radius} { continue }
      set arrival [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - $::env(SBC_MEAN_OFFSET)}]
      if {$best eq "" || abs($arrival - $mean) < $best_gap} {
        set best $net
        set best_gap [expr {abs($arrival - $mean)}]
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "no clock net near [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    puts [format "clock tree: %s on %s, %.1f ps from the mean arrival %.1f ps" [$inst getName] [$best getName] $best_gap $mean]
  }
  estimate_parasitics -placement
}

# gated branches at the mean arrival
# the tree builder balances a clock gate of the trunk's trees as a leaf, so the registers behind
# it came a gate and a tree later than the free ones, up to 100 ps, and hold repair filled the
# paths between them with buffers that setup then missed. each such gate takes its clock from the
# net nearby whose arrival puts its registers' mean nearest the mean of all
proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

if {[info exists ::env(SBC_MEAN_GATES)]} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(SBC_MEAN_CLOCK)] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set candidates {}
  foreach buffer [$block getInsts] {
    set output [$buffer findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || ![string match $::env(SBC_MEAN_NETS) [$net getName]]} { continue }
    lappend candidates [list $net [$buffer getLocation] [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} { continue }
    # the egress gate of SBC_TAP_GATES may also take a net of the trunk itself, since the two gates
    # and the tree behind it put its registers 100 ps after the mean even when fed from its tap
    set on_trunk [matches_any [string map {\\ {}} [$gate getName]] $::env(SBC_TAP_GATES)]
    if {[lsearch -exact -index 0 $::sbc_partition_gates [$gate getName]] >= 0 && !$on_trunk} { continue }
    if {!$on_trunk && $::env(SBC_MEAN_GATES) ne "all"} { continue }
    set reach [expr {($on_trunk ? $::env(SBC_TRUNK_GATE_RADIUS) : $::env(SBC_MEAN_GATE_RADIUS)) * [$block getDbUnitsPerMicron]}]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || ![string match $::env(SBC_MEAN_NETS) [[$clock_pin getNet] getName]]} { continue }
    set behind [registers_behind [[$gate findITerm GCLK] getNet]]
    if {![llength $behind]} { continue }
    set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set sum 0.0
    foreach pin $behind { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    set target [expr {$now - ($sum / [llength $behind] - $mean)}]
    lassign [$gate getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net location arrival
      lassign $location bx by
      if {abs($bx - $x) + abs($by - $y) > $reach || ([$net isDoNotTouch] && !$on_trunk)} { continue }
      if {$best eq "" || abs($arrival - $target) < $best_gap} {
        set best $net
        set best_gap [expr {abs($arrival - $target)}]
      }
    }
    if {$best eq "" || abs($now - $target) < $::env(SBC_MEAN_GATE_GAP) || abs($now - $target) - $best_gap < $::env(SBC_DELAY_STEP)} { continue }
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    $clock_pin connect $best
    $best setDoNotTouch $held
    incr moved
    puts [format "clock tree: %s on %s, %d registers from %.1f to about %.1f ps off the mean" [$gate getName] \
      [$best getName] [llength $behind] [expr {$sum / [llength $behind] - $mean}] $best_gap]
  }
  puts "clock tree: $moved gates moved toward the mean arrival [format %.1f $mean]"
  estimate_parasitics -placement
}

# port registers balanced among themselves
# sign-off holds the registers at a clock's ports within 5% of its period of their mean arrival.
# each credit register takes clk_lnk from its own partition's gate, and in release-1 they spread
# over 160 ps, against 74 allowed either side of the mean. each register of SBC_BALANCED_REGISTERS
# that comes more than a delay step before the latest of them gets buffers ahead of its clock pin
# until it is within a step of the latest. the latest is not moved, so the clock's insertion does
# not grow
if {[info exists ::env(SBC_BALANCED_REGISTERS)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pins {}
  foreach inst [$block getInsts] {
    if {[matches_any [string map {\\ {}} [$inst getName]] $::env(SBC_BALANCED_REGISTERS)]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  if {[llength $pins] < 2} {
    utl::error FLW 945 "SBC_BALANCED_REGISTERS names [llength $pins] registers"
  }
  proc clock_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]]
  set group [$block findGroup edge_strips]
  set added 0
  foreach pin $pins {
    set inst [$pin getInst]
    set start [clock_arrival $pin]
    set index 0
    while {[clock_arrival $pin] < $latest - $::env(SBC_DELAY_STEP)} {
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SBC_DELAY_BUFFER)] \
        clkbuf_balance_${added}]
      set feed [odb::dbNet_create $block clknet_balance_${added}]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $pin disconnect
      $pin connect $feed
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      # a register in the die edge strips keeps its buffers beside it
      if {$group ne "NULL" && [$inst getGroup] eq $group} { $group addInst $buffer }
      global_connect
      estimate_parasitics -placement
      incr index
      incr added
      if {$index > 40} { utl::error FLW 946 "no balance for [$inst getName] after 40 buffers" }
    }
    puts [format "clock tree: %s from %.1f to %.1f ps with %d buffers, the latest at %.1f ps" \
      [$inst getName] $start [clock_arrival $pin] $index $latest]
  }
  detailed_placement
  estimate_parasitics -placement
}

# delayed roots
# in shift every clock is scan_clk, and the short tree of a clock at the west end, such as
# clk_cfg's, reached its registers 240 ps before clk_dsp's, which hold repair could not cover
# between the register port's request and its synchronizer. such a root gets buffers ahead of its
# tree until its registers' mean arrival, counted from its mux, is that of clk_dsp's from theirs
proc mean_below {root_pin clock} {
  set origin [get_property [get_pins $root_pin] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise] - $origin}]
    incr count
  }
  return [expr {$total / $count}]
}

if {[info exists ::env(SBC_DELAYED_ROOTS)]} {
  lassign $::env(SBC_REFERENCE_ROOT) reference_pin reference_clock
  set target [mean_below $reference_pin $reference_clock]
  foreach {root_pin clock} $::env(SBC_DELAYED_ROOTS) {
    set driver [$block findInst [lindex [split $root_pin /] 0]]
    set output [$driver findITerm [lindex [split $root_pin /] 1]]
    set index 0
    while {[mean_below $root_pin $clock] < $target - $::env(SBC_DELAY_STEP)} {
      set net [$output getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SBC_DELAY_BUFFER)] clkbuf_delay_${clock}_$index]
      set feed [odb::dbNet_create $block clknet_delay_${clock}_$index]
      $feed setSigType CLOCK
      $output disconnect
      $output connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      global_connect
      estimate_parasitics -placement
      incr index
      if {$index > 40} { utl::error FLW 944 "no balance for $clock after 40 buffers" }
    }
    puts [format "clock tree: %d buffers ahead of %s's tree, its registers at %.1f ps from the root against %.1f" \
      $index $clock [mean_below $root_pin $clock] $target]
  }
}

# constraints behind the tree
# port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold cells
# the platform bars the HB delay cells with all other xp cells, but hold repair needs them at the
# memory pins
unset_dont_use [get_lib_cells $::env(SBC_HOLD_CELLS)]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_stage.tcl]
report_stage cts
