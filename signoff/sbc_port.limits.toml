# sbc_port: one port partition, hardened once and placed eight times, from its specification
kind = "block"
kit = "asap7"
cells = 76000                  # twice the partition's estimate of 38,000 cells

[limits]
ir_drop_pct = 1.0              # of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5  # alignment bank, estimate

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "die_area_um2"        # the outline that 62% utilization gives for the partition's cells and memories at RTL freeze
max = 17200
