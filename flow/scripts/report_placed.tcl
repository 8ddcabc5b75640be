# timing after placement, at the slow corner for setup, with placement parasitics
estimate_parasitics -placement
set rpt $::env(REPORTS_DIR)/placed_timing.rpt
sta::redirect_file_begin $rpt
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
sta::redirect_file_end

# every failing setup endpoint, for a count by unit
sta::redirect_file_begin $::env(REPORTS_DIR)/placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 100000 -format end -slack_max 0
sta::redirect_file_end
puts "placed timing: [exec grep -E "^(wns|tns)" $rpt]"
