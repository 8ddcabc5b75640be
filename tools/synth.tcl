# json reader
# the interpreter has no tcllib, so this reads the few keys needed here
proc json_value {tokens index_name} {
  upvar $index_name index
  set token [lindex $tokens $index]
  incr index
  switch -- $token {
    "\{" {
      set result [dict create]
      while {[lindex $tokens $index] ne "\}"} {
        set key [json_value $tokens index]
        incr index
        dict set result $key [json_value $tokens index]
        if {[lindex $tokens $index] eq ","} { incr index }
      }
      incr index
      return $result
    }
    "\[" {
      set result {}
      while {[lindex $tokens $index] ne "\]"} {
        lappend result [json_value $tokens index]
        if {[lindex $tokens $index] eq ","} { incr index }
      }
      incr index
      return $result
    }
    default {
      if {[string index $token 0] eq "\""} {
        return [subst -nocommands -novariables [string range $token 1 end-1]]
      }
      return $token
    }
  }
}

proc read_json {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}\[\],:]|[^\s{}\[\],:]+} $text]
  set index 0
  return [json_value $tokens index]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [read_json $::env(DESIGN_JSON)]
set top [dict get $design top]
set files [dict get $design files]
set includes {}
if {[dict exists $design inc]} { set includes [dict get $design inc] }
set slvt_max [env_or SLVT_MAX_SHARE 0.28]

set_thread_count [env_or SYNTH_THREADS 8]

# libraries: standard cells first, since the first sets the units, macros last
read_liberty {*}$::env(SYNTH_LIBS) {*}[env_or SYNTH_MACRO_LIBS {}]
set_dont_use -quiet $::env(DONT_USE_CELLS)

# registers as written
# the layout and the equivalence check pair registers by name, so none may be dropped or merged
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the link's CRC is written bit by bit; its xor chains are rebuilt as trees
set_design_rules -rebuild [env_or SYNTH_REBUILD none]

# units stay apart in name only, so cells can be counted by unit while logic is optimised across them
set_keep_hierarchy -all -across -min_size [env_or SYNTH_UNIT_MIN_SIZE 200]

# a higher price on the leakiest threshold keeps the slvt share under its limit
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.04]]

set rtl_options [list -top $top]
foreach dir $includes { lappend rtl_options -include $dir }
foreach module [env_or SYNTH_BLACKBOX {}] { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# inner stages guide the equivalence check and leave the netlist as it is
if {[env_or SYNTH_STAGES {}] ne {}} {
  file delete -force $::env(SYNTH_STAGES)
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_results
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max

# slvt share of all standard cells
set channel [open $::env(SYNTH_NETLIST)]
set text [read $channel]
close $channel
set cells [llength [regexp -all -inline -line {^\s+\S+_ASAP7_75t_(?:R|L|SL)\s} $text]]
set slvt [llength [regexp -all -inline -line {^\s+\S+_ASAP7_75t_SL\s} $text]]
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
puts [format "slvt share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $share}]]
if {$share > $slvt_max} {
  error [format "slvt share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_max}]]
}
