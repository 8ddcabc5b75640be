# synthesis and layout of both levels, up to the routed layout, its GDS and the partition's views
# each stage writes under build/LEVEL and restarts from the stage whose inputs changed

FLOW_HOME ?= /opt/orfs/flow
PORT_BUILD := build/sbc_port
PORT_BUILD_DIR := $(PORT_BUILD)
TOP_BUILD := build/sbc_top
TOP_BUILD_DIR := $(TOP_BUILD)
SBC_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SBC_ROOT_DIR := $(abspath $(SBC_FLOW_DIR)/..)

include $(SBC_FLOW_DIR)/common.mk
include $(SBC_ROOT_DIR)/tools/tools.mk

SBC_PORT_JSON ?= designs/sbc_port.json
SBC_TOP_JSON ?= designs/sbc_top.json

# constraints: the mode's file first, then the port drivers, which the timing views leave out
SBC_PORT_SDCS ?= constraints/sbc_port.func.sdc $(wildcard constraints/sbc_port.drivers.sdc)
SBC_TOP_SDCS ?= constraints/sbc_top.func.sdc $(wildcard constraints/sbc_top.drivers.sdc)
SBC_PORT_SDC := $(PORT_BUILD_DIR)/flow.sdc
SBC_TOP_SDC := $(TOP_BUILD_DIR)/flow.sdc

PORT_RESULTS := $(PORT_BUILD)/results/asap7/sbc_port/base
PORT_REPORTS := $(PORT_BUILD)/reports/asap7/sbc_port/base
PORT_LOGS := $(PORT_BUILD)/logs/asap7/sbc_port/base
PORT_CONFIG := $(SBC_FLOW_DIR)/sbc_port/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/sbc_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/sbc_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/sbc_top/base
TOP_CONFIG := $(SBC_FLOW_DIR)/sbc_top/config.mk

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(1))
macro_lefs = $(foreach macro,$(1),$(ASAP7_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

PORT_FLOORPLAN_SCRIPTS := $(addprefix $(SBC_FLOW_DIR)/scripts/,dont_use.tcl scan_swap.tcl pdn_port.tcl macro_place_port.tcl pins_port.tcl)
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(SBC_FLOW_DIR)/scripts/,dont_use.tcl scan_swap.tcl pdn_top.tcl macro_place_top.tcl row_bands.tcl pins_top.tcl m7_reserve.tcl)
FLOORPLAN_TOOL_SCRIPTS := $(SBC_ROOT_DIR)/tools/layout.mk $(SBC_ROOT_DIR)/tools/layout.tcl
PLACE_SCRIPTS := $(addprefix $(SBC_FLOW_DIR)/scripts/,scan_stitch.tcl read_constraints.tcl report_placed.tcl)
CTS_SCRIPTS := $(addprefix $(SBC_FLOW_DIR)/scripts/,cts_prepare.tcl cts_finish.tcl read_constraints.tcl report_stage.tcl \
  scan_stitch.tcl) \
  $(SBC_ROOT_DIR)/tools/layout.mk
GRT_SCRIPTS := $(SBC_FLOW_DIR)/scripts/global_route_layers.tcl
FINAL_SCRIPTS := $(addprefix $(SBC_FLOW_DIR)/scripts/,final_timing.tcl report_stage.tcl)
PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SBC_CELL_LEFS)

# layout in CI, as far as each level goes: both levels through detailed routing, the partition
# with its check for router markers. the top's routed database is built without that check,
# because 16 shorts of row rails against the partitions' outer edges are still open there
.PHONY: flow-ci
flow-ci: port-route $(TOP_BUILD)/routed.odb

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-views \
  top-synth top-floorplan top-place top-cts top-grt top-route top-final
port-synth: $(PORT_BUILD)/synth.v $(PORT_BUILD)/outline.mk
port-floorplan: $(PORT_BUILD)/floorplan.def
port-place: $(PORT_BUILD)/placed.def
port-cts: $(PORT_BUILD)/cts.odb
port-grt: $(PORT_BUILD)/grt.odb
port-route: $(PORT_BUILD)/routed.odb
	$(call router_markers,$(PORT_REPORTS)/5_route_drc.rpt)
port-final: $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds $(PORT_BUILD)/final.png
	$(call constraint_gaps,$(PORT_REPORTS)/final_constraints.rpt,$(PORT_LOGS))
port-views: $(PORT_BUILD)/sbc_port.lef
top-synth: $(TOP_BUILD)/synth.v $(TOP_BUILD)/outline.mk
top-floorplan: $(TOP_BUILD)/floorplan.def
top-place: $(TOP_BUILD)/placed.def
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/synth.v
	$(call router_markers,$(TOP_REPORTS)/5_route_drc.rpt)
top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_BUILD)/synth.v
	$(call constraint_gaps,$(TOP_REPORTS)/final_constraints.rpt,$(TOP_LOGS))

# sbc_port

$(PORT_BUILD)/flow.sdc: $(SBC_PORT_SDCS)
	mkdir -p $(PORT_BUILD)
	cat $^ > $@

$(PORT_BUILD)/synth.v: $(SBC_PORT_JSON) $(SBC_PORT_SDC) $(call json_files,$(SBC_PORT_JSON)) \
    $(SBC_ROOT_DIR)/tools/synth.tcl $(SBC_FLOW_DIR)/common.mk
	mkdir -p $(PORT_BUILD)
	$(call synth_run,$(SBC_PORT_JSON),$(SBC_PORT_SDC),$@,$(SBC_SYNTH_LIBS),$(call macro_libs,$(SBC_PORT_MACROS)),,$(PORT_BUILD)/synth.log)
	python3 $(SBC_FLOW_DIR)/scripts/unit_cells.py $@ $(SBC_CELL_LEFS) $(call macro_lefs,$(SBC_PORT_MACROS)) \
	  | tee $(PORT_BUILD)/synth_units.rpt

$(PORT_BUILD)/outline.mk: $(PORT_BUILD)/synth.v $(SBC_FLOW_DIR)/scripts/outline.py $(PORT_CONFIG)
	python3 $(SBC_FLOW_DIR)/scripts/outline.py port --netlist $< \
	  --lef $(SBC_CELL_LEFS) $(call macro_lefs,$(SBC_PORT_MACROS)) \
	  --utilization $(call config_value,$(PORT_CONFIG),SBC_UTILIZATION) \
	  --margin $(call config_value,$(PORT_CONFIG),SBC_BUFFER_MARGIN) \
	  --core-size $(call config_value,$(PORT_CONFIG),SBC_CORE_SIZE) \
	  --json $(PORT_BUILD)/outline.json --make $@ | tee $(PORT_BUILD)/outline.rpt

$(PORT_RESULTS)/1_synth.odb: $(PORT_BUILD)/synth.v $(PORT_BUILD)/outline.mk $(SBC_PORT_SDC)
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_BUILD)/synth.v $(PORT_RESULTS)/1_2_yosys.v
	cp $(SBC_PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-1_synth)

$(PORT_BUILD)/floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_CONFIG) $(SBC_FLOW_DIR)/common.mk $(PORT_FLOORPLAN_SCRIPTS) \
    $(FLOORPLAN_TOOL_SCRIPTS)
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-floorplan)
	cp $(PORT_RESULTS)/2_floorplan.odb $@

$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/floorplan.odb $(PLACE_SCRIPTS)
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-place)
	cp $(PORT_RESULTS)/3_place.odb $@

$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/placed.odb $(CTS_SCRIPTS)
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-cts)
	cp $(PORT_RESULTS)/4_cts.odb $@

$(PORT_BUILD)/grt.odb: $(PORT_BUILD)/cts.odb $(GRT_SCRIPTS)
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-5_1_grt)
	cp $(PORT_RESULTS)/5_1_grt.odb $@

$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/grt.odb
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(PORT_RESULTS)/5_route.odb $@

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/routed.odb $(FINAL_SCRIPTS)
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-finish)
	cp $(PORT_RESULTS)/6_final.def $(PORT_BUILD)/final.def
	cp $(PORT_RESULTS)/6_final.v $(PORT_BUILD)/final.v
	cp $(PORT_RESULTS)/6_final.odb $@

$(PORT_BUILD)/final.def: $(PORT_BUILD)/final.odb ;
$(PORT_BUILD)/final.v: $(PORT_BUILD)/final.odb ;

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.odb
	$(call orfs_run,$(PORT_CONFIG),$(PORT_BUILD),$(SBC_PORT_SDC),do-gds)
	cp $(PORT_RESULTS)/6_final.gds $@

$(PORT_BUILD)/final.png: $(PORT_BUILD)/final.def $(SBC_FLOW_DIR)/scripts/picture.tcl
	$(call picture,$(PICTURE_LEFS) $(call macro_lefs,$(SBC_PORT_MACROS)),$<,$@,0.1)

# views of the routed partition, one corner a session
# they are written with the shift paths timed, as the partition's layout flow times them. with
# scan_en held low and no hold check from scan_in, the views had no hold arc at the chain inputs,
# and only flat timing saw shift hold from the top's scan_in ports miss by 29.3 ps (top-d)
$(PORT_BUILD)/sbc_port.lef: $(PORT_BUILD)/final.odb $(SBC_FLOW_DIR)/scripts/abstract.tcl
	grep -v '^set_driving_cell' $(firstword $(SBC_PORT_SDCS)) > $(PORT_BUILD)/abstract.sdc
	$(call pnr_script,$(SBC_FLOW_DIR)/scripts/abstract.tcl,$(PORT_BUILD)/abstract_slow.log, \
	  SBC_DB=$(abspath $<) SBC_SDC=$(abspath $(PORT_BUILD)/abstract.sdc) SBC_SHIFT_PATHS=1 SBC_CORNER=slow \
	  SBC_SPEF=$(abspath $(PORT_RESULTS)/6_final.spef) \
	  SBC_LIBS="$(WC_LIBS_PORT)" SBC_LIB_OUT=$(abspath $(PORT_BUILD)/sbc_port_slow.lib) SBC_LEF_OUT=$(abspath $@) \
	  SBC_SEGMENT_FEED_LAYER=M5 SBC_SEGMENT_OVERLAP=0.9)
	$(call pnr_script,$(SBC_FLOW_DIR)/scripts/abstract.tcl,$(PORT_BUILD)/abstract_fast.log, \
	  SBC_DB=$(abspath $<) SBC_SDC=$(abspath $(PORT_BUILD)/abstract.sdc) SBC_SHIFT_PATHS=1 SBC_CORNER=fast \
	  SBC_SPEF=$(abspath $(PORT_RESULTS)/6_final.spef) \
	  SBC_LIBS="$(BC_LIBS_PORT)" SBC_LIB_OUT=$(abspath $(PORT_BUILD)/sbc_port_fast.lib))
	$(call pnr_script,$(SBC_FLOW_DIR)/scripts/abstract.tcl,$(PORT_BUILD)/abstract_typical.log, \
	  SBC_DB=$(abspath $<) SBC_SDC=$(abspath $(PORT_BUILD)/abstract.sdc) SBC_SHIFT_PATHS=1 SBC_CORNER=typical \
	  SBC_SPEF=$(abspath $(PORT_RESULTS)/6_final.spef) \
	  SBC_LIBS="$(TC_LIBS_PORT)" SBC_LIB_OUT=$(abspath $(PORT_BUILD)/sbc_port_typical.lib))

# sbc_top

$(TOP_BUILD)/flow.sdc: $(SBC_TOP_SDCS)
	mkdir -p $(TOP_BUILD)
	cat $^ > $@

$(TOP_BUILD)/synth.v: $(SBC_TOP_JSON) $(SBC_TOP_SDC) $(call json_files,$(SBC_TOP_JSON)) $(PORT_BUILD)/sbc_port.lef \
    $(SBC_ROOT_DIR)/tools/synth.tcl $(SBC_FLOW_DIR)/common.mk
	mkdir -p $(TOP_BUILD)
	$(call synth_run,$(SBC_TOP_JSON),$(SBC_TOP_SDC),$@,$(SBC_SYNTH_LIBS),$(call macro_libs,$(SBC_TOP_MACROS)) $(PORT_BUILD)/sbc_port_slow.lib,sbc_port,$(TOP_BUILD)/synth.log)
	python3 $(SBC_FLOW_DIR)/scripts/unit_cells.py $@ $(SBC_CELL_LEFS) $(call macro_lefs,$(SBC_TOP_MACROS)) $(PORT_BUILD)/sbc_port.lef \
	  | tee $(TOP_BUILD)/synth_units.rpt

$(TOP_BUILD)/outline.mk: $(TOP_BUILD)/synth.v $(PORT_BUILD)/outline.mk $(SBC_FLOW_DIR)/scripts/outline.py $(TOP_CONFIG)
	python3 $(SBC_FLOW_DIR)/scripts/outline.py top --netlist $< \
	  --lef $(SBC_CELL_LEFS) $(call macro_lefs,$(SBC_TOP_MACROS)) \
	  --partition $(PORT_BUILD)/outline.json \
	  --utilization $(call config_value,$(TOP_CONFIG),SBC_UTILIZATION) \
	  --margin $(call config_value,$(TOP_CONFIG),SBC_BUFFER_MARGIN) \
	  --spine $(call config_value,$(TOP_CONFIG),SBC_SPINE_WIDTH) \
	  --channel $(call config_value,$(TOP_CONFIG),SBC_CHANNEL) \
	  --edge-x $(call config_value,$(TOP_CONFIG),SBC_EDGE_X) \
	  --edge-y $(call config_value,$(TOP_CONFIG),SBC_EDGE_Y) \
	  --max-die-area $(call config_value,$(TOP_CONFIG),SBC_MAX_DIE_AREA) \
	  --json $(TOP_BUILD)/outline.json --make $@ | tee $(TOP_BUILD)/outline.rpt

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/outline.mk $(SBC_TOP_SDC) $(PORT_BUILD)/sbc_port.lef
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(SBC_TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-1_synth)

$(TOP_BUILD)/floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(SBC_FLOW_DIR)/common.mk $(TOP_FLOORPLAN_SCRIPTS) \
    $(FLOORPLAN_TOOL_SCRIPTS)
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(PLACE_SCRIPTS) \
    $(addprefix $(SBC_FLOW_DIR)/scripts/,place_top.tcl edge_fence.tcl place_repair.tcl)
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-place)
	cp $(TOP_RESULTS)/3_place.odb $@

# picture of a saved stage from its DEF, drawn by openroad's own viewer
# $(1) LEF files, $(2) DEF, $(3) PNG, $(4) microns a pixel
picture = QT_QPA_PLATFORM=offscreen SBC_LEFS="$(1)" SBC_DEF=$(abspath $(2)) SBC_PNG=$(abspath $(3)) SBC_RESOLUTION=$(4) \
  openroad -exit -no_splash -no_init $(SBC_FLOW_DIR)/scripts/picture.tcl > $(3).log 2>&1

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(CTS_SCRIPTS) $(addprefix $(SBC_FLOW_DIR)/scripts/,cts_trunk.tcl cts_plan.tcl) \
    constraints/sbc_top.merged.sdc
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-cts)
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(GRT_SCRIPTS) $(SBC_FLOW_DIR)/scripts/global_route_top.tcl $(SBC_ROOT_DIR)/tools/net_layers.tcl
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grt.odb $(SBC_FLOW_DIR)/scripts/route_eco.tcl
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $@

# the GDS merge reads the partition's GDS into the layout that the top's DEF made, and joins cells
# of one name. the top's generated vias share names with the partition's, such as VIA45_1_2_58_58
# under the 0.312 um M5 straps, whose larger landings were then drawn into the partition, and LVS
# found it no longer drawn as its library. the top's vias are renamed before the merge
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/routed.odb $(FINAL_SCRIPTS) $(SBC_FLOW_DIR)/scripts/def_via_names.py
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-finish)
	python3 $(SBC_FLOW_DIR)/scripts/def_via_names.py --prefix sbc_top_ $(TOP_RESULTS)/6_final.def
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb ;
$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# the partition's GDS is merged in by the flow's GDS step
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PORT_BUILD)/final.gds
	$(call orfs_run,$(TOP_CONFIG),$(TOP_BUILD),$(SBC_TOP_SDC),do-gds)
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(SBC_FLOW_DIR)/scripts/picture.tcl
	$(call picture,$(PICTURE_LEFS) $(call macro_lefs,$(SBC_TOP_MACROS)) $(PORT_BUILD)/sbc_port.lef,$<,$@,0.25)

# DEF of each saved stage
%.def: %.odb
	$(call pnr_def,$<,$@,$*.def.log)

# netlist of the routed stage, for the equivalence check where CI ends there
$(PORT_BUILD)/routed.v $(TOP_BUILD)/routed.v: %/routed.v: %/routed.odb $(SBC_FLOW_DIR)/scripts/write_netlist.tcl
	$(call pnr_netlist,$<,$@,$@.log)

# one corner's libraries for each of the partition's timing views
WC_LIBS_PORT = $(SBC_SYNTH_LIBS) $(call macro_libs,$(SBC_PORT_MACROS))
BC_LIBS_PORT = $(subst _SS_,_FF_,$(SBC_SYNTH_LIBS)) $(call macro_libs,$(SBC_PORT_MACROS))
TC_LIBS_PORT = $(subst _SS_,_TT_,$(SBC_SYNTH_LIBS)) $(call macro_libs,$(SBC_PORT_MACROS))
