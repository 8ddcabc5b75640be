# clocks
# scan_mode high puts scan_clk through every clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock-tree slew
# the tree is built to this limit at the slow corner, where the partition's memory clock pins
# read 74 ps. the same value holds at every corner, so the fast one has room to spare
set_max_transition 80 -clock_path [all_clocks]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the corner-turn macros have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# shift mode
# the tester holds scan_mode and scan_en high for the whole shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# the tester is given 3,000 ps of the shift cycle at the die pins
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# their neighbours shift on scan_clk too, so they keep a bound on the same terms as the scan ports
set data_inputs [get_ports {ing*_valid ing*_sop ing*_data[*] egr_tready div_sync cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set data_outputs [get_ports {ing*_credit egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# resets
# the resets stay asynchronous in shift and keep their functional bounds. hold is left out
# because assertion is asynchronous and release is synchronized.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_max_delay 2962.8 -ignore_clock_latency -from [get_ports rst_egr_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_lnk_n rst_egr_n rst_cfg_n}]
# the partitions' views give their reset pins no check, so each pin is made an end of its bound
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_pins u_port*/rst_dsp_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_lnk_n] -to [get_pins u_port*/rst_lnk_n]
