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
# the die follows from the partition outline, the spine and the channel, see flow/scripts/outline.py
include $(SBC_BUILD)/outline.mk
export SBC_UTILIZATION = 0.60
# the spine's logic spans the die, and placement repair added 40% to its cells
export SBC_BUFFER_MARGIN = 0.45
# partitions in four rows of two beside a vertical spine, which holds the corner-turn memories in
# two back-to-back columns and a logic strip along each. the channel crosses the west column at
# mid-height for the west-edge pins, and the east column keeps it too, so the rows line up. the
# edge strips hold the ingress port buffers and credit registers beside the partitions' outer edges
export SBC_SPINE_WIDTH = 51.408
export SBC_CHANNEL = 8.64
export SBC_EDGE_X = 3.456
export SBC_EDGE_Y = 0
export SBC_MAX_DIE_AREA = 174100
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/scan_swap.tcl

# pins
# ingress and the partitions' scan ports straight beside each partition's own pins, the egress at
# the spine's north end, the top's own scan ports at its south end, everything else on the west
# edge within the channel
export POST_MACRO_PLACE_TCL = $(SBC_FLOW)/scripts/pins_top.tcl
export SBC_PIN_LAYER_H = M4
export SBC_PIN_LAYER_V = M5
export SBC_PINS_STRAIGHT = ing* scan_in* scan_out*
export SBC_PINS_STRAIGHT_PARTITION = ing_valid ing_sop ing_data* scan_in* scan_out*
export SBC_PINS_NORTH = egr_*
export SBC_PINS_SOUTH = scan_in* scan_out*
export SBC_CREDIT_PIN = ing_credit
export SBC_CREDIT_PIN_INSET = 3

# macros
# partitions from north to south, u_port0 to u_port3 in the west column (R0) and u_port4 to
# u_port7 in the east column (MY), so that every ingress edge faces the die edge. corner-turn
# memories in two back-to-back columns of six, west R0 and east MY, so that their pins face the
# logic strips; the memories of one corner-turn column stand next to each other
export MACRO_PLACEMENT_TCL = $(SBC_FLOW)/scripts/macro_place_top.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.08
export SBC_PARTITION = sbc_port
export SBC_PARTITION_ORIENT = R0 MY
export SBC_CORNER_TURN_ORIENT = R0 MY
export SBC_CORNER_TURN_GAP = 1.08
export SBC_CORNER_TURN_MIDDLE = 1.08
# registers of the cross-port sum's first step, placed with their fan-in in the band of row c
export SBC_ROW_REGISTERS = u_xport_acc.pair_i u_xport_acc.pair_q u_xport_acc.pair_tiles u_xport_acc.pair_late
export SBC_ROW_DENSITY = 0.5
# units placed in the spine's south end, below the memories: the late counters and the spine's
# registers, whose read mux takes the late counts there. left free, the read mux's cells and read
# registers of one layout spread over 300 um of the west strip, and one read bit ran south and
# north three times (244 ps short at placement)
export SBC_SOUTH_UNITS = u_late_cnt.* u_spine_regs.*
# units placed in the open middle of the memory columns, if it is left open
export SBC_MIDDLE_UNITS =

# power grid
# M9 across the die, joined to the own area's M6 straps and the partitions' M6 pins by stacked vias
export PDN_TCL = $(SBC_FLOW)/scripts/pdn_top.tcl
# the logic strips beside the memory columns hold rows about 7 um long, fed only by the M5 pair
# that crosses them. with 0.12 um straps at their edges the far rail ends stood 5.3 um from a
# strap, and release 1.2 read 2.26% there. the pairs are widened and moved to the strips' middle
export SBC_M5_WIDTH = 0.312
export SBC_M5_PITCH = 5.4
export SBC_M5_OFFSET = 1.58
export SBC_M6_PITCH = 10.8
# the channel's rows, the piece at its west middle among them, are fed only by the M6 straps that
# cross the 8.64 um channel. at an offset of 2.7 um only a VSS strap crossed it, and the piece's
# VDD rails were left open, so the straps stand with a VSS and a VDD strap in the channel
export SBC_M6_OFFSET = 10.26
# the own area's M6 straps reach M9 by stacked vias, whose M7 landing is as wide as the M9 strap
# and may be 0.64 um at most (M7.W.2); at 1.6 um every crossing broke it
export SBC_M9_WIDTH = 0.576
# at 21.6 um the own area's VSS dropped 2.63%, at 10.8 um 2.15%. the pitch is seven periods of the
# M7 bands (10.752 um), and VDD stands three periods after VSS, so that both stacks land between bands
export SBC_M9_PERIODS = 7
export SBC_M9_PAIR_PERIODS = 3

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
# the register port's clk_cfg chain ends on its request register, which sign-off's crossing entry
# for the scan outputs names
export SBC_SCAN_LAST = u_cfg_port.request*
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
# these gates stand at the middle of their registers, so the long wire is the tap tree's. behind a
# gate left where the placer put it, the first buffer of the register port's, the corner-turn's
# and the late counters' gated trees saw up to 100 ps of clock slew at the slow corner
export SBC_LOAD_GATES = u_tap*.u_credit_gate.u_icg u_clk_ctrl.u_egr_gate.u_icg u_cfg_port.* u_ctb.* u_late_cnt.*
export SBC_GATE_FANOUT = 4
export SBC_GATE_DRIVER = BUFx16f_ASAP7_75t_SL
# repeaters on the tree's long nets, see flow/scripts/cts_reach.tcl: the farthest load of a net
# stands at most this far from a buffer of SBC_REACH_STRONG, in um along x and y, and at most
# SBC_CLOCK_REACH_GATE from any other driver: a clock gate, a mux or a smaller buffer. a BUFx4 leaf
# with loads 37 and 43 um away left 83 ps of slew at sign-off
export SBC_CLOCK_REACH = 45
export SBC_CLOCK_REACH_GATE = 20
export SBC_REACH_STRONG = BUFx8* BUFx1[0-9]* BUFx24*
export SBC_REACH_BUFFER = BUFx12f_ASAP7_75t_SL
# latency plan: the arrival at every register of clk_dsp and the divided clocks, slow corner,
# placement estimate. a partition's clock pins are planned for that less its own mean insertion,
# read flat on the routed partition (release-2)
export SBC_CLOCK_TARGET = 510
export SBC_PARTITION_INSERTION = sbc_port/clk_dsp 177 sbc_port/clk_lnk 165
export SBC_DELAY_BUFFER = BUFx4_ASAP7_75t_R
# late branches of the taps' trees take the clock from this buffer beside a trunk repeater
export SBC_BRANCH_BUFFER = BUFx8_ASAP7_75t_SL
# wire delay for the choice of a branch's trunk buffer, ps/um
export SBC_BRANCH_WIRE_DELAY = 0.5
# div_sync's registers can be planned after the target for the port's setup. the offset of 30 ps
# that the old outline needed, with the registers 360 um from the pin, broke their port skew in this
# one (42.8 ps after the mean against 37), where they stand 120 um from it
export SBC_LATE_REGISTERS = u_clk_ctrl.sync_q* u_clk_ctrl.sync_phase*
export SBC_LATE_OFFSET = 0
# each delay buffer adds 32 ps at the slow corner
export SBC_DELAY_STAGE = 32
export SBC_DELAY_STEP = 15
# clk_cfg's tree starts late enough for its registers to meet clk_dsp's in shift
export SBC_REFERENCE_ROOT = u_clk_ctrl.u_dsp_mux.u_ao/Y clk_dsp
export SBC_DELAYED_ROOTS = u_clk_ctrl.u_cfg_mux.u_ao/Y clk_cfg
# the trunk's wires are three times the layer's width and spacing. at twice, the router took a
# 70 um step round the spine's busy strips in up to 245 um of wire, with 84 ps of slew at its end
export SBC_TRUNK_NDR = trunk_triple
export SBC_TRUNK_WIDTH = 3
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
# sign-off's extraction reads slew on long wires up to 15% above the router's: a BUFx2 at the west
# pins that drove 123 um of the channel read 331.7 ps there against the limit of 320, under the 288
# that a margin of 10% leaves
export SBC_ECO_SLEW_MARGIN = 20
# setup margin of the routed repair. sign-off read the late flags' path into the late counters'
# clock gates 13.9 ps below the router (-8.1 against +5.8 ps), over two long wires behind an INVx2
# and a BUFx2 at 160 to 200 ps of slew
export SBC_ECO_SETUP_MARGIN = 20
# hold buffers on paths with little setup go when their hold allows it. with 10 ps, div_sync's
# path kept 113 ps of them and missed setup by 10.8 ps at sign-off with 52 ps of hold to spare at
# FF (top-grid-2)
export SBC_ECO_SETUP_GUARD = 25
# div_sync's budget in the constraints, and the margin that the routed repairs add to it
export SBC_DIV_SYNC_BUDGET = 400
export SBC_ECO_PORT_MARGIN = 15
export SBC_ECO_HOLD_ALLOWANCE = 10
export SBC_ECO_ROUNDS = 3
export POST_FINAL_REPORT_TCL = $(SBC_FLOW)/scripts/final_timing.tcl

include $(SBC_FLOW)/../tools/layout.mk
