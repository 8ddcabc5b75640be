# sbc_top: the station beam combiner's top level, from its specification
kind = "block"
kit = "asap7"
cells = 56000                  # twice the top's own estimate of 28,000 cells

[limits]
ir_drop_pct = 2.0              # of the 3% per rail; the partitions keep 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0 # corner-turn macro, estimate

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.044]

[[timing.clock]]
name = "clk_egr"
modes = ["func"]
period_ns = 2.9628
uncertainty_ns = [0.008, 0.089]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "ing*"                  # ingress of ports 0 to 7, on clk_lnk
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "egr_*"                 # AXI4-Stream egress, on clk_egr
modes = ["func"]
input_ns = [0.0, 1.330]
output_ns = [0.0, 1.330]

[[timing.port]]
name = "div_sync"              # on clk_dsp
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"                 # control port, on clk_cfg
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_station_msps"  # sustained station samples, from the workload's FIGURE station_msps
min = 1200

[[goal]]
figure = "die_area_um2"        # eight partition outlines and the top's own area at 60% of its cells and memories (21,894 um2 at RTL freeze)
max = 174100
