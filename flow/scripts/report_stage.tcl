# clock trees and timing of a saved stage, per path group, into REPORTS_DIR/NAME_timing.rpt
proc slack_by_clock {delay scene} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set clock [$path path_group_name]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
    }
    dict set worst $clock [expr {min($slack, [dict get $worst $clock])}]
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  set lines {}
  foreach clock [lsort [dict keys $worst]] {
    lappend lines [format "%-5s %-5s %-12s wns %8.1f tns %10.1f" $delay $scene $clock [dict get $worst $clock] [dict get $total $clock]]
  }
  return $lines
}

proc report_stage {name} {
  set rpt $::env(REPORTS_DIR)/${name}_timing.rpt
  set summary {}
  foreach delay {max min} {
    foreach scene [sta::scenes] {
      set summary [concat $summary [slack_by_clock $delay [$scene name]]]
    }
  }
  set summary [join $summary \n]
  sta::redirect_file_begin $rpt.paths
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] -digits 1
    report_clock_skew -setup -scenes [$scene name] -digits 1
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  sta::redirect_file_end
  set paths [open $rpt.paths]
  set out [open $rpt w]
  puts $out "$summary\n"
  puts -nonewline $out [read $paths]
  close $paths
  close $out
  file delete $rpt.paths
  puts "$name timing, ps, worst and total negative slack by path group:\n$summary"
}
