# scan swap
# each plain flop becomes the scan flop of the same size and threshold; scan enable goes to SE, and SI
# reads the flop's own output until the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SBC_SCAN_ENABLE)]
if {$enable_term eq "NULL"} {
  utl::error FLW 911 "no scan enable port $::env(SBC_SCAN_ENABLE)"
}
set enable_net [$enable_term getNet]

set twins {
  {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} SDFHx\\1_\\2
  {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} SDFLx\\1_\\2
}

proc excluded {name} {
  foreach pattern $::env(SBC_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set left_out {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [regexp {^ICG} $master_name]} {
    continue
  }
  set twin_name ""
  foreach {pattern twin} $twins {
    if {[regexp $pattern $master_name]} {
      set twin_name [regsub $pattern $master_name $twin]
    }
  }
  if {$twin_name eq ""} {
    lappend no_twin "[$inst getName] $master_name"
    continue
  }
  if {[excluded [$inst getName]]} {
    lappend left_out [$inst getName]
    continue
  }
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    utl::error FLW 912 "no master $twin_name for [$inst getName]"
  }

  # the scan flop has two more pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output $enable_net
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $left_out] left out by name, [llength $no_twin] without a scan twin"
foreach item [concat $left_out $no_twin] {
  puts "  not in a chain: $item"
}
