# sbc_top: eight port partitions, the spine and the west strip

SBC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(SBC_FLOW)/common.mk

export PLATFORM = asap7
export DESIGN_NAME = sbc_top
export DESIGN_NICKNAME = sbc_top

# synthesis
# the partition is a black box with its own abstract and timing views
export SYNTH_NETLIST_FILES = $(SBC_BUILD)/synth.v
export SDC_FILE = $(SBC_SDC)
SBC_PORT_VIEWS = $(SBC_BUILD)/../sbc_port
export ADDITIONAL_LEFS = $(foreach macro,$(SBC_TOP_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $(SBC_PORT_VIEWS)/sbc_port.lef
export ADDITIONAL_LIBS = $(foreach macro,$(SBC_TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_GDS = $(SBC_PORT_VIEWS)/final.gds

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SBC_PORT_VIEWS)/sbc_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SBC_PORT_VIEWS)/sbc_port_fast.lib

# floorplan
# the die follows from the partition outline, the spine and the channel that brings the top's
# own area to its utilization, see flow/scripts/outline.py
include $(SBC_BUILD)/outline.mk
export SBC_UTILIZATION = 0.60
# the spine's logic spans the die, and placement repair added 40% to its cells
export SBC_BUFFER_MARGIN = 0.45
# the spine is one corner-turn macro tall, with a channel of three row pairs above and below it.
# with two, the spine logic beside the row filled it, and repair buffers were legalised into the
# strips along the die edges, whose wires crossed the partitions on M7
export SBC_SPINE_CHANNEL = 6.48
export SBC_WEST_STRIP = 6
export SBC_EDGE = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/scan_swap.tcl

# pins
# ingress straight over each partition's own ingress pins, everything else on the west edge
export POST_MACRO_PLACE_TCL = $(SBC_FLOW)/scripts/pins_top.tcl
export SBC_PIN_LAYER_H = M4
export SBC_PIN_LAYER_V = M5
export SBC_PINS_STRAIGHT = ing*
export SBC_CREDIT_PIN = ing_credit

# macros
# partitions in two rows of four, west to east; the south row is mirrored so that every
# ingress edge faces out. corner-turn macros as one row of six facing pairs in the spine, from
# the west-end units toward mid-spine, with the pin channel as wide as the banks' in the partition
export MACRO_PLACEMENT_TCL = $(SBC_FLOW)/scripts/macro_place_top.tcl
export MACRO_PLACE_HALO = 1 1
# the row halo takes the rows out of the channels between partitions, which would get no taps
export MACRO_ROWS_HALO_X = $(SBC_CHANNEL_HALO)
export MACRO_ROWS_HALO_Y = 1.08
export SBC_PARTITION = sbc_port
export SBC_PARTITION_ORIENT = R0 MX
export SBC_CORNER_TURN_ORIENT = MY R0
export SBC_CORNER_TURN_PIN_CHANNEL = 18
export SBC_CORNER_TURN_PAIR_GAP = 2
export SBC_WEST_UNITS = u_egr_axis u_cfg_port u_clk_ctrl
export SBC_CORNER_TURN_COLUMN = u_ctb.g_column

# power grid
# M9 across the die, joined to the own area's M6 straps and the partitions' M6 pins by stacked vias
export PDN_TCL = $(SBC_FLOW)/scripts/pdn_top.tcl
export SBC_M6_PITCH = 10.8
export SBC_M6_OFFSET = 2.7
# the own area's M6 straps reach M9 by stacked vias, whose M7 landing is as wide as the M9 strap
# and may be 0.64 um at most (M7.W.2); at 1.6 um every crossing broke it
export SBC_M9_WIDTH = 0.576
# at 21.6 um the own area's VSS dropped 2.63%, at 10.8 um 2.15%
export SBC_M9_PITCH = 10.8

# M7 reservation
# a third of the M7 tracks, in bands, stays free for the chip's buses that cross the die
export POST_PDN_TCL = $(SBC_FLOW)/scripts/m7_reserve.tcl
export SBC_M7_BAND_TRACKS = 8
export SBC_M7_PERIOD_TRACKS = 24

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SBC_FLOW)/scripts/place_top.tcl
export PRE_RESIZE_TCL = $(SBC_FLOW)/scripts/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(SBC_FLOW)/scripts/edge_fence.tcl
export POST_DETAIL_PLACE_TCL = $(SBC_FLOW)/scripts/place_repair.tcl

# scan
# chains 128 to 143 are the top's own. the dividers and the partitions' clock taps stay out of
# them, and so do the credit registers, whose chain wires crossed the partitions on M7, where the
# grid leaves few tracks. their input and output are seen at the partition pin and the port
export SBC_SCAN_ENABLE = scan_en
export SBC_SCAN_IN = scan_in*
export SBC_SCAN_OUT = scan_out*
export SBC_SCAN_MAX_LENGTH = 1000
export SBC_SCAN_EXCLUDE = u_clk_ctrl.* u_tap*.* credit_q*
export SBC_SCAN_NO_END = *sync*
export SBC_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
# stitched once the clock tree is built, with each chain following the tree leaf by leaf, so that
# neighbours on a chain share a clock branch and hold repair pads fewer shift paths
export SBC_SCAN_STAGE = cts
export SBC_SCAN_BUFFER_AT_PORT = 1

# final report
# M8 and M9 carry no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(SBC_FLOW)/scripts/layer_rc_top.tcl

# clock tree
# clk_dsp reaches the partitions' clock gates over the project's own trunk, and the tree builder
# grows the taps' trees, the gated branches and clk_cfg's tree at the west end
export PRE_CTS_TCL = $(SBC_FLOW)/scripts/cts_trunk.tcl
export POST_CTS_TCL = $(SBC_FLOW)/scripts/cts_finish.tcl
# repair after the tree in both modes at once
export SBC_MERGED_SDC = $(SBC_FLOW)/../constraints/sbc_top.merged.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SBC_TRUNK_CLOCKS = clk_dsp
export SBC_LOCAL_CLOCKS = clk_egr clk_cfg
export SBC_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export SBC_TRUNK_STEP = 70
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export SBC_CTS_SKEW = 40
export SBC_CTS_SINK_BLOCKS = sbc_port
# partition clock pins fed by a gate of their own, which stands this far outside the partition
export SBC_GATED_PINS = clk_dsp clk_lnk
export SBC_GATE_OFFSET = 2
export SBC_GATE_CELL = ICGx3_ASAP7_75t_SL
# other clock gates fed straight from their tap: the egress clock's, which has two levels of
# gating and a tree of its own behind it, and the credit registers', whose register stands at the
# die edge 70 to 80 ps of wire away
export SBC_TAP_GATES = u_clk_ctrl.u_egr_gate.u_icg u_tap*.u_credit_gate.u_icg
# the credit gates stand beside their register at the die edge, the egress gate in the egress unit
export SBC_LOAD_GATES = u_tap*.u_credit_gate.u_icg u_clk_ctrl.u_egr_gate.u_icg
# latency plan: the arrival at every register of clk_dsp and the divided clocks, slow corner,
# placement estimate. a partition's clock pins are planned for that less its own mean insertion,
# read flat on the routed partition (release-2)
export SBC_CLOCK_TARGET = 550
export SBC_PARTITION_INSERTION = sbc_port/clk_dsp 177 sbc_port/clk_lnk 165
export SBC_DELAY_BUFFER = BUFx4_ASAP7_75t_R
# late branches of the taps' trees take the clock from this buffer beside a trunk repeater
export SBC_BRANCH_BUFFER = BUFx8_ASAP7_75t_SL
# wire delay for the choice of a branch's trunk buffer, ps/um
export SBC_BRANCH_WIRE_DELAY = 0.5
# div_sync's registers are planned this much after the target. the port's budget counts from the
# mean arrival, which the partitions' later registers raise, and the registers stand mid-die, 360 um
# from the pin, so they missed setup by 24 ps at the target
export SBC_LATE_REGISTERS = u_clk_ctrl.sync_q* u_clk_ctrl.sync_phase*
export SBC_LATE_OFFSET = 30
# each delay buffer adds 32 ps at the slow corner
export SBC_DELAY_STAGE = 32
export SBC_DELAY_STEP = 15
# clk_cfg's tree starts late enough for its registers to meet clk_dsp's in shift
export SBC_REFERENCE_ROOT = u_clk_ctrl.u_dsp_mux.u_ao/Y clk_dsp
export SBC_DELAYED_ROOTS = u_clk_ctrl.u_cfg_mux.u_ao/Y clk_cfg
export SBC_TRUNK_NDR = trunk_double
# the corner-turn's address loop, on the one tap nearest its middle
export SBC_TAP_GROUP = u_ctb.stride* u_ctb.wr_pos* u_ctb.wr_addr* u_ctb.rd_pos* u_ctb.rd_addr* u_ctb.mem_addr*
export SBC_HOLD_CELLS = */HB*xp67_ASAP7_75t_*
# with 20 ps of setup margin as well, hold repair at global route gave up at -65 ps
export HOLD_SLACK_MARGIN = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SBC_FLOW)/scripts/global_route_top.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
# hold and setup repaired once more on the extracted routed wires
export POST_DETAIL_ROUTE_TCL = $(SBC_FLOW)/scripts/route_eco.tcl
export SBC_ECO_HOLD_MARGIN = 12
export SBC_ECO_SLEW_MARGIN = 10
export SBC_ECO_SETUP_MARGIN = 5
export SBC_ECO_SETUP_GUARD = 10
export SBC_ECO_HOLD_ALLOWANCE = 10
export SBC_ECO_ROUNDS = 3
export POST_FINAL_REPORT_TCL = $(SBC_FLOW)/scripts/final_timing.tcl

include $(SBC_FLOW)/../tools/layout.mk
