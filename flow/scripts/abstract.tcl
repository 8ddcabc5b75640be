# timing views of a routed level, one corner a session
# with several corners loaded every view would get the slow corner's clock to output
foreach lib $::env(SBC_LIBS) {
  read_liberty $lib
}
read_db $::env(SBC_DB)
set ::clock_tree_built 1
read_sdc $::env(SBC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SBC_SPEF)

# the model carries the level's own clock latency, not the source latency of the level above
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(SBC_CORNER) $::env(SBC_LIB_OUT)
if {[info exists ::env(SBC_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SBC_LEF_OUT)
}
