# timing of the routed layout at each corner
# the stock report reads the extracted parasitics for one corner only, which left hold at the fast
# corner a few ps off
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] report_stage.tcl]
report_stage final

# gaps in the constraints
# an endpoint that check_setup lists but that a max-delay bound times, such as a partition's
# reset pin, which has no check against a clock in the partition's view, is dropped from the list
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set gaps [split [sta::redirect_string_end] "\n"]
set report {}
set heading ""
set listed 0
set bounded 0
foreach line $gaps {
  if {$line eq ""} { continue }
  if {![string match " *" $line]} {
    # a message with no list of its own stands as it is
    if {$heading ne "" && !$listed} {
      lappend report $heading
    }
    set heading $line
    set listed 0
    continue
  }
  incr listed
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 1 && [string match "*unconstrained endpoints*" $heading]} {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] && [get_property [lindex $ends 0] slack] ne "INF"} {
      incr bounded
      continue
    }
  }
  if {$heading ne ""} {
    lappend report $heading
    set heading ""
  }
  lappend report $line
}
if {$heading ne "" && !$listed} {
  lappend report $heading
}
set out [open $::env(REPORTS_DIR)/final_constraints.rpt w]
foreach line $report {
  puts $out $line
}
close $out
puts "final constraints: [llength $report] report lines, $bounded endpoints timed only by a max-delay bound"
