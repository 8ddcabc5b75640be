# shift mode joined to the functional constraints, for repair after the clock tree
# sign-off times each mode alone, while the layout is repaired once for both. the functional
# clocks and scan_clk never run together, and scan_mode and scan_en are left free so that the
# chains' paths and the gated clocks are timed in both

unset_case_analysis [get_ports {scan_mode scan_en}]

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name scan_lnk -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_tap*.u_lnk_gate.u_icg/GCLK u_tap*.u_credit_gate.u_icg/GCLK}]
create_generated_clock -name scan_egr -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_clk_ctrl.u_egr_gate.u_icg/GCLK]
set_clock_groups -physically_exclusive -group {clk_dsp clk_lnk clk_egr clk_cfg} -group {scan_clk scan_lnk scan_egr}

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_lnk scan_egr}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_lnk scan_egr}]

# ports in shift
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] ing*_valid ing*_sop ing*_data[*] egr_tready div_sync cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set shift_outputs [get_ports {scan_out[*] ing*_credit egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$scan_outside -max 3000 -add_delay $shift_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 3000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $shift_outputs

# test controls
# the tester changes scan_en between shift and capture on scan_clk, and scan_mode only while the
# clocks are stopped, so the root clock muxes, which scan_mode selects, get no clock gating check
set_disable_inferred_clock_gating [get_cells {u_clk_ctrl.u_dsp_mux.u_ao u_clk_ctrl.u_cfg_mux.u_ao}]
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$scan_outside -max 3000 $test_controls
set_input_delay {*}$scan_outside -min 0 $test_controls

