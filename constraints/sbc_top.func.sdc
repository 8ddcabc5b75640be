# clocks
create_clock -name clk_dsp -period 740.7 [get_ports clk_dsp]

# the divided clocks are gated from clk_dsp, clk_lnk at each partition's clock pins and beside
# each credit register, clk_egr at the egress. each rises on every second or fourth clk_dsp edge
# and is high for clk_dsp's high phase
create_generated_clock -name clk_lnk -source [get_ports clk_dsp] -edges {1 2 5} \
  [get_pins {u_tap*.u_lnk_gate.u_icg/GCLK u_tap*.u_credit_gate.u_icg/GCLK}]
create_generated_clock -name clk_egr -source [get_ports clk_dsp] -edges {1 2 9} [get_pins u_clk_ctrl.u_egr_gate.u_icg/GCLK]

create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 22 [get_clocks clk_dsp]
set_clock_uncertainty -setup 44 [get_clocks clk_lnk]
set_clock_uncertainty -setup 89 [get_clocks clk_egr]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp clk_lnk clk_egr clk_cfg}]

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

# functional mode
# scan_mode low selects the functional clock in every clock mux, and scan_en is low outside shift
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress links
set lnk_outside [at_mean_arrival clk_lnk]
set ingress_inputs [get_ports {ing*_valid ing*_sop ing*_data[*]}]
set_input_delay {*}$lnk_outside -max 590 $ingress_inputs
set_input_delay {*}$lnk_outside -min 0 $ingress_inputs
set_output_delay {*}$lnk_outside -max 590 [get_ports ing*_credit]
set_output_delay {*}$lnk_outside -min 0 [get_ports ing*_credit]

# egress
set egr_outside [at_mean_arrival clk_egr]
set_input_delay {*}$egr_outside -max 1330 [get_ports egr_tready]
set_input_delay {*}$egr_outside -min 0 [get_ports egr_tready]
set egress_outputs [get_ports {egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*]}]
set_output_delay {*}$egr_outside -max 1330 $egress_outputs
set_output_delay {*}$egr_outside -min 0 $egress_outputs

# divider restart
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 400 [get_ports div_sync]
set_input_delay {*}$dsp_outside -min 0 [get_ports div_sync]

# register port
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# register port crossings
# clk_cfg is asynchronous to clk_dsp and meets it only in the handshake of cfg_port. each
# direction is bounded to one clk_dsp period without clock latency, so that a synchronizer's
# first stage, and the address, data and read data that the handshake holds, settle within a
# cycle of the capturing side. hold is left out because the synchronizers take any arrival and
# the handshake holds the data past its capture.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]

# resets
# each reset is asynchronous and only has to reach every synchronizer of its domain well
# inside the 40 ns shortest pulse. rst_dsp_n and rst_lnk_n cross the die to all eight
# partitions, so they are bounded to 2 ns. release may then differ by up to three clk_dsp
# cycles between partitions, which nothing depends on, because the sequencer stays idle
# until software arms it. hold is left out because assertion is asynchronous and release
# is synchronized.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_lnk_n]
set_max_delay 2962.8 -ignore_clock_latency -from [get_ports rst_egr_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_lnk_n rst_egr_n rst_cfg_n}]
# the partitions' views give their reset pins no check, so each pin is made an end of its bound
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_pins u_port*/rst_dsp_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_lnk_n] -to [get_pins u_port*/rst_lnk_n]

# scan
# equivalence with scan_en held low shows that the chains carry nothing in functional mode,
# where scan_in is static and scan_out has no receiver. their ports keep the shift budgets, and
# a bound of one scan_clk period without a hold check replaces the clk_dsp cycle. the ports are
# tied off until the chains are stitched at layout, and these exceptions wait for that. they name
# the functional clocks, so that the layout's repair in both modes still sees the shift checks
set chain_starts [get_ports {scan_in[*]}]
set chain_ends [get_ports {scan_out[*]}]
set_input_delay {*}$dsp_outside -max 3000 $chain_starts
set_input_delay {*}$dsp_outside -min 0 $chain_starts
set_output_delay {*}$dsp_outside -max 3000 $chain_ends
set_output_delay {*}$dsp_outside -min 0 $chain_ends
set functional_clocks [get_clocks {clk_dsp clk_lnk clk_egr clk_cfg}]
if {[llength [get_fanout -from $chain_starts -endpoints_only -flat]]} {
  set_max_delay 10000 -ignore_clock_latency -from $chain_starts -to $functional_clocks
  set_false_path -hold -from $chain_starts -to $functional_clocks
  set_max_delay 10000 -ignore_clock_latency -from $functional_clocks -to $chain_ends
  set_false_path -hold -from $functional_clocks -to $chain_ends
}
