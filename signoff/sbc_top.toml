include = "signoff/sbc_top.limits.toml"
design = "designs/sbc_top.json"
# the audit of the slow functional corner ran past the default hour on a loaded machine
patience = 4

# where the partition's abstract, timing views and GDS are read from
[vars]
port_views = "build/sbc_port"

[files]
synth = "build/sbc_top/synth.v"
def = "build/sbc_top/final.def"
gds = "build/sbc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sbc_port"
lef = "$port_views/sbc_port.lef"
gds = "$port_views/final.gds"
lib = { slow = "$port_views/sbc_port_slow.lib", typical = "$port_views/sbc_port_typical.lib", fast = "$port_views/sbc_port_fast.lib" }

# the scan ports keep their shift budgets in functional mode too
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_lnk_n"]
to = ["u_port*.rst_dsp_n", "u_port*.rst_lnk_n"]
modes = ["func"]
reason = "raw resets into the partitions. there rst_sync synchronizes each for the registers that it clears, and sync_2ff copies on clk_dsp and clk_lnk serve the registers kept through a reset alone, which the partition's sign-off checks as reset crossings"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_egr_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous domain resets, synchronized by rst_sync in clk_ctrl (u_dsp_rst, u_egr_rst, u_cfg_rst). the egress reset's two-flop copies follow u_egr_rst on the same clock tree, u_egr_hold on clk_egr and u_egress_hold on clk_dsp"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_lnk_n", "rst_egr_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the resets are held inactive through the shift, where every scan flop takes SI and not the synchronized reset on its D input"

[[crossing]]
scheme = "other"
from = ["u_cfg_port.request"]
to = ["scan_out*"]
modes = ["func"]
reason = "the clk_cfg scan chain, stitched along the clock tree, ends on the register port's request, and its scan output is read only in shift mode, where every flop is clocked by scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_port.ack_dsp"]
reason = "the register port's request and acknowledge, each synchronized by sync_2ff on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_residue"]
reason = "held on clk_cfg from the request's first cycle until the acknowledge, and taken on clk_dsp through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_hold"]
reason = "loaded on clk_dsp before the acknowledge rises, and taken on clk_cfg only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "static in functional mode, where every scan flop takes D and not SI (equivalence with scan_en held low shows it), and seen at the partitions' pins because their timing views keep the scan arcs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the clock tree, and the RTL ties scan_out low"
