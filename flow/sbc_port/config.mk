# sbc_port: one port partition, hardened once and placed eight times

SBC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(SBC_FLOW)/common.mk

export PLATFORM = asap7
export DESIGN_NAME = sbc_port
export DESIGN_NICKNAME = sbc_port

# synthesis
# the netlist comes from the project's own synthesis step, see flow/flow.mk
export SYNTH_NETLIST_FILES = $(SBC_BUILD)/synth.v
export SDC_FILE = $(SBC_SDC)
export ADDITIONAL_LEFS = $(foreach macro,$(SBC_PORT_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SBC_PORT_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# DIE_AREA and CORE_AREA come from the synthesized area, see flow/scripts/outline.py
include $(SBC_BUILD)/outline.mk
export SBC_UTILIZATION = 0.62
export SBC_BUFFER_MARGIN = 0.12
export SBC_ASPECT = 0.986
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SBC_FLOW)/scripts/scan_swap.tcl

# pins
# placed with the floorplan, so the placement stage keeps them
export FOOTPRINT_TCL = $(SBC_FLOW)/scripts/pins_port.tcl
export SBC_PIN_LAYER_H = M4
export SBC_PIN_LAYER_V = M5
export SBC_PINS_OUTER = ing_*
export SBC_PINS_OUTER_SPAN = 0.9
export SBC_PINS_INNER_SPAN = 0.5

# macros
export MACRO_PLACEMENT_TCL = $(SBC_FLOW)/scripts/macro_place_port.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SBC_BANK_PIN_CHANNEL = 18
export SBC_BANK_PAIR_GAP = 2
export SBC_BANK_ROW_GAP = 2
export SBC_BANK_CENTER_Y = 0.52

# power grid
export PDN_TCL = $(SBC_FLOW)/scripts/pdn_port.tcl
export SBC_M6_PITCH = 10.8
export SBC_M6_OFFSET = 2.7

# placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SBC_FLOW)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SBC_FLOW)/scripts/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(SBC_FLOW)/scripts/read_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(SBC_FLOW)/scripts/report_placed.tcl

# scan
export SBC_SCAN_ENABLE = scan_en
export SBC_SCAN_IN = scan_in*
export SBC_SCAN_OUT = scan_out*
export SBC_SCAN_MAX_LENGTH = 1000
export SBC_SCAN_EXCLUDE =
export SBC_SCAN_NO_END = *sync*
export SBC_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
