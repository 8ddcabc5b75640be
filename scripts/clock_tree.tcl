foreach lib $::env(CT_LIBS) {
  read_liberty $lib
}

# design: a placed database, or the levels' netlists linked flat
if {[info exists ::env(CT_DB)] && $::env(CT_DB) ne ""} {
  read_db $::env(CT_DB)
} else {
  foreach netlist $::env(CT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CT_TOP)
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(CT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# insertion and skew are read at the corner's own delays, so the derates for variation are taken off
unset_timing_derate

# parasitics: extracted for each level, or estimated from the placement
if {[info exists ::env(CT_SPEF)] && $::env(CT_SPEF) ne ""} {
  foreach {path spef} $::env(CT_SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
} else {
  source $::env(CT_RC)
  estimate_parasitics -placement
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return [join [lsort $names] " "]
}

set out [open $::env(CT_OUT) w]

# clock arrival at every register and macro
set sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [clock_names $pin]
  if {$clocks eq ""} {
    puts $out "unclocked,[get_full_name $pin]"
    continue
  }
  puts $out "sink,[get_full_name $pin],$clocks,[get_property $pin arrival_max_rise],[get_property $pin arrival_min_rise]"
  incr sinks
}

# register pairs across the synchronous clocks
foreach {launch capture} $::env(CT_CROSSINGS) {
  if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
    puts $out "missing_clock,$launch,$capture"
    continue
  }
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set end_clock ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $pin is_register_clock]} {
        set end_clock $pin
      }
    }

    # a clock gate's enable is captured by the gate's own clock pin
    set kind cross
    if {$end_clock eq ""} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
          set end_clock $pin
          set kind gate
        }
      }
    }
    if {$end_clock eq ""} {
      puts $out "no_capture_clock,$launch,$capture,[get_full_name $endpoint]"
      continue
    }
    set end_arrival [get_property $end_clock arrival_max_rise]
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]
          && [lsearch -exact [clock_names $start] $launch] >= 0} {
        puts $out "$kind,$launch,$capture,[get_full_name $start],[get_property $start arrival_max_rise],[get_full_name $end_clock],$end_arrival"
      }
    }
    incr count
  }
  puts $out "crossing_ends,$launch,$capture,$count"
}

# slew at every pin of the clock network: tree buffers, gates, muxes and clock pins
if {[info exists ::env(CT_SLEW)] && $::env(CT_SLEW) eq "1"} {
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
      puts $out "slew,[get_full_name $pin],[clock_names $pin],[get_property $pin slew_max_rise],[get_property $pin slew_max_fall]"
    }
  }
}

puts $out "done,$sinks"
close $out
