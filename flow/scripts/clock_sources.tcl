# clock source cells at the clock pin's mux
# the dividers, their next-state logic and the muxes and inverters behind them stand next to the
# mux that drives clk_dsp. placed for their data, the dividers stood up to 150 um from it, and
# the mux's unbuffered output reached their clock pins with a slew of 1 ns. the registers of
# SBC_ROOT_REGISTERS and their next-state logic come along
proc odb_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return "NULL"
}

proc move_clock_sources {root_driver} {
  lassign [$root_driver getLocation] root_x root_y
  set source_cells {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} { continue }
    foreach source [get_property $clock sources] {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        lappend source_cells [get_full_name $cell]
      }
      foreach start [get_fanin -to $source -startpoints_only -flat] {
        if {[get_property $start is_port]} { continue }
        set inputs [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"]
        foreach cell [get_fanin -to $inputs -flat -only_cells] {
          lappend source_cells [get_full_name $cell]
        }
      }
    }
  }
  foreach pattern $::env(SBC_ROOT_REGISTERS) {
    foreach register [get_cells -hierarchical $pattern] {
      lappend source_cells [get_full_name $register]
      set inputs [get_pins -of_objects $register -filter "direction == input"]
      foreach cell [get_fanin -to $inputs -flat -only_cells] {
        lappend source_cells [get_full_name $cell]
      }
    }
  }
  set source_cells [lsort -unique $source_cells]
  foreach name $source_cells {
    set inst [odb_inst $name]
    if {$inst ne "NULL" && $inst ne $root_driver && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation $root_x $root_y
    }
  }
  puts "clock sources: [llength $source_cells] cells moved to [$root_driver getName]"
}
