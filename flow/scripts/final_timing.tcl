# timing of the routed layout at each corner
# the stock report reads the extracted parasitics for one corner only, which left hold at the fast
# corner a few ps off
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] report_stage.tcl]
report_stage final

# gaps in the constraints
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $::env(REPORTS_DIR)/final_constraints.rpt
