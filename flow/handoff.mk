# views for chip integration, from each level's final database
# the parasitics are the sign-off run's extraction, so make signoff comes first

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEVELS := sbc_port sbc_top

handoff_long = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,typical))
handoff_tag = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))
handoff_cell_libs = $(subst _SS_,_$(call handoff_tag,$(1))_,$(SBC_SYNTH_LIBS))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .pg.v .func.sdc .shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_LEVELS)

# GDS
# the top's flow merges the partition's GDS into its own; the memories stay empty cells
$(HANDOFF_DIR)/sbc_port/sbc_port.gds: $(PORT_BUILD)/final.gds scripts/check_gds.py
	mkdir -p $(dir $@)
	python3 scripts/check_gds.py $< --top sbc_port --empty $(SBC_PORT_MACROS)
	cp $< $@

$(HANDOFF_DIR)/sbc_top/sbc_top.gds: $(TOP_BUILD)/final.gds scripts/check_gds.py
	mkdir -p $(dir $@)
	python3 scripts/check_gds.py $< --top sbc_top --filled sbc_port --empty $(SBC_PORT_MACROS) $(SBC_TOP_MACROS)
	cp $< $@

# abstract and netlists
# the partition's abstract is the one that the top's flow reads
$(HANDOFF_DIR)/sbc_port/sbc_port.lef: $(PORT_BUILD)/sbc_port.lef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/sbc_port/sbc_port.v: $(PORT_BUILD)/final.odb $(SBC_FLOW_DIR)/scripts/handoff_physical.tcl
	mkdir -p $(dir $@)
	$(call pnr_script,$(SBC_FLOW_DIR)/scripts/handoff_physical.tcl,$(dir $@)physical.log, \
	  SBC_DB=$(abspath $<) SBC_NETLIST_OUT=$(abspath $@) SBC_PG_NETLIST_OUT=$(abspath $(@:.v=.pg.v)))

# the top's abstract closes every layer that it uses but the reserved M7 bands
$(HANDOFF_DIR)/sbc_top/sbc_top.v: $(TOP_BUILD)/final.odb $(SBC_FLOW_DIR)/scripts/handoff_physical.tcl
	mkdir -p $(dir $@)
	$(call pnr_script,$(SBC_FLOW_DIR)/scripts/handoff_physical.tcl,$(dir $@)physical.log, \
	  SBC_DB=$(abspath $<) SBC_NETLIST_OUT=$(abspath $@) SBC_PG_NETLIST_OUT=$(abspath $(@:.v=.pg.v)) \
	  SBC_LEF_OUT=$(abspath $(dir $@)sbc_top.lef) SBC_OPEN_LAYER=M7)
	tail -1 $(dir $@)physical.log

$(HANDOFF_DIR)/sbc_port/sbc_port.pg.v: $(HANDOFF_DIR)/sbc_port/sbc_port.v ;
$(HANDOFF_DIR)/sbc_top/sbc_top.pg.v $(HANDOFF_DIR)/sbc_top/sbc_top.lef: $(HANDOFF_DIR)/sbc_top/sbc_top.v ;

# constraints of both modes, with the partition's port drivers
$(HANDOFF_DIR)/sbc_port/sbc_port.%.sdc: constraints/sbc_port.%.sdc constraints/sbc_port.drivers.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

$(HANDOFF_DIR)/sbc_top/sbc_top.%.sdc: constraints/sbc_top.%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# timing models
# the partition's are the views that the top's flow reads. the top's are written the same way,
# one corner a session, with the partition by its own model at that corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/sbc_port/sbc_port_$(corner).lib: $(PORT_BUILD)/sbc_port.lef ; \
  mkdir -p $$(dir $$@) && cp $(PORT_BUILD)/sbc_port_$(call handoff_long,$(corner)).lib $$@))

$(HANDOFF_DIR)/sbc_top/timing_model.sdc: constraints/sbc_top.func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/sbc_top/sbc_top_$(corner).lib: $(TOP_BUILD)/final.odb $(HANDOFF_DIR)/sbc_top/timing_model.sdc \
    $(HANDOFF_DIR)/sbc_port/sbc_port_$(corner).lib $(HANDOFF_SIGNOFF_DIR)/sbc_top/parasitics/$(call handoff_tag,$(corner)).spef \
    $(SBC_FLOW_DIR)/scripts/abstract.tcl ; \
  $$(call pnr_script,$(SBC_FLOW_DIR)/scripts/abstract.tcl,$(HANDOFF_DIR)/sbc_top/timing_model_$(corner).log, \
    SBC_DB=$(abspath $(TOP_BUILD)/final.odb) SBC_SDC=$(abspath $(HANDOFF_DIR)/sbc_top/timing_model.sdc) \
    SBC_CORNER=$(corner) SBC_SPEF=$(abspath $(HANDOFF_SIGNOFF_DIR)/sbc_top/parasitics/$(call handoff_tag,$(corner)).spef) \
    SBC_LIBS="$(call handoff_cell_libs,$(corner)) $(call macro_libs,$(SBC_TOP_MACROS)) \
      $(abspath $(HANDOFF_DIR)/sbc_port/sbc_port_$(corner).lib)" \
    SBC_LIB_OUT=$(abspath $(HANDOFF_DIR)/sbc_top/sbc_top_$(corner).lib))))

# parasitics
# asap7 has one set of extraction rules, so the three corners' files are the same extraction
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef: $(HANDOFF_SIGNOFF_DIR)/$(level)/parasitics/$(call handoff_tag,$(corner)).spef ; \
  mkdir -p $$(dir $$@) && cp $$< $$@)))

$(HANDOFF_SIGNOFF_DIR)/%.spef:
	@echo "no $@: the parasitics come from the sign-off run, make signoff"; exit 1

# tables of the integration notes, from the hand-off abstract, the flat clock-tree check and the
# sign-off reports of one run, which RUN names
# registers clocked at the tree's source are left out of the insertion and skew that the chip
# must know. with the divided clocks gated at the partitions there are none
INTEGRATION_SOURCE_REGISTERS =

.PHONY: integration-tables
integration-tables: $(HANDOFF_DIR)/sbc_top/sbc_top.lef
	@if [ -z "$(RUN)" ]; then echo "name the run that built the layouts: make integration-tables RUN=NAME"; exit 1; fi
	mkdir -p doc/generated
	python3 scripts/pin_table.py $< --macro sbc_top --run $(RUN) --open-layer M7 --out doc/generated/pins.inc
	python3 scripts/run_figures.py --run $(RUN) --clock-tree build/checks/clock_tree \
	  --top-report $(HANDOFF_SIGNOFF_DIR)/sbc_top/report.json --port-report $(HANDOFF_SIGNOFF_DIR)/sbc_port/report.json \
	  --source-register $(foreach pattern,$(INTEGRATION_SOURCE_REGISTERS),'$(pattern)') \
	  --clocks-out doc/generated/clocks.inc --power-out doc/generated/power.inc

# cells as placed and their threshold share, per level and for the whole block, from the final
# DEF of each level. RUN and COMMIT name the run and the commit that made the layouts, which are
# not prerequisites, so that a table of another run's DEFs never remakes this build's layout
CELL_PORT_DEF ?= $(PORT_BUILD)/final.def
CELL_TOP_DEF ?= $(TOP_BUILD)/final.def

.PHONY: cell-table
cell-table:
	@if [ -z "$(RUN)" -o -z "$(COMMIT)" ]; then echo "name the run and commit of the layouts: make cell-table RUN=NAME COMMIT=HASH"; exit 1; fi
	mkdir -p doc/generated
	python3 scripts/cell_table.py --port-def $(CELL_PORT_DEF) --top-def $(CELL_TOP_DEF) --lef $(SBC_CELL_LEFS) \
	  --run $(RUN) --commit $(COMMIT) --out doc/generated/cells.inc
