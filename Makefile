# station beam combiner: bench, flow and sign-off of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := ci
LEVELS := sbc_port sbc_top

include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: ci route-ci model-test cases bench early place check-floorplan check-flow check-flow-port check-flow-top \
  equiv equiv-port equiv-top signoff pictures clean

# model and cases
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/gen_cases.py

# testbench, design and lock at both levels, the coverage of the RTL, and the mutants that the
# testbench must catch
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$$level.bench || exit 1; \
	done

# layout of both levels as far as the flow goes
place: port-place top-place

# constraints and taps on the placed layouts
early: $(PORT_BUILD)/placed.def $(TOP_BUILD)/placed.def
	signoff run signoff/sbc_port.toml --early $(PORT_BUILD)/placed.def --out build/signoff/sbc_port.early
	signoff run signoff/sbc_top.toml --early $(TOP_BUILD)/placed.def --out build/signoff/sbc_top.early

# the chain report comes from the clock-tree stage, where the chains are stitched
check-floorplan: $(PORT_BUILD)/placed.def $(TOP_BUILD)/placed.def $(PORT_BUILD)/cts.odb $(TOP_BUILD)/cts.odb
	python3 scripts/check_floorplan.py $(PORT_BUILD)
	python3 scripts/check_floorplan.py $(TOP_BUILD)

# faults of the routed layouts: markers, placement, supplies, open nets, constraints and slack
check-flow: check-flow-port check-flow-top

check-flow-port: $(PORT_BUILD)/routed.odb
	python3 scripts/check_flow.py $(PORT_BUILD)

check-flow-top: $(TOP_BUILD)/routed.odb
	python3 scripts/check_flow.py $(TOP_BUILD)

# each level's last netlist in CI against its RTL, in functional mode with the scan outputs
# left out: the partition's final netlist, and the top's routed one with the partition as a box
EQUIV_DIR ?= build/equiv
EQUIV_PORT_NETLIST ?= $(PORT_BUILD)/final.v
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/routed.v

equiv: equiv-port equiv-top

equiv-port: $(EQUIV_PORT_NETLIST) $(PORT_BUILD)/synth.v
	$(call equiv_run,$(SBC_PORT_JSON),$(EQUIV_PORT_NETLIST),$(PORT_BUILD)/synth_stages, \
	  $(SBC_SYNTH_LIBS) $(call macro_libs,$(SBC_PORT_MACROS)),,scan_out,scan_en=0,$(EQUIV_DIR)/sbc_port)

equiv-top: $(EQUIV_TOP_NETLIST) $(TOP_BUILD)/synth.v
	$(call equiv_run,$(SBC_TOP_JSON),$(EQUIV_TOP_NETLIST),$(TOP_BUILD)/synth_stages, \
	  $(SBC_SYNTH_LIBS) $(call macro_libs,$(SBC_TOP_MACROS)) $(PORT_BUILD)/sbc_port_slow.lib,sbc_port,scan_out,scan_en=0, \
	  $(EQUIV_DIR)/sbc_top)

# the partition routes with no router marker; the top's routing may fail only while
# signoff/pending lists it under top_routing, and the row must go once the top routes.
# each routed level then gets its flow check and equivalence
route-ci: port-route
	status=0; \
	$(MAKE) equiv-port || status=1; \
	$(MAKE) check-flow-port || status=1; \
	if $(MAKE) top-route; then \
	  $(MAKE) check-flow-top || status=1; \
	  $(MAKE) equiv-top || status=1; \
	  if grep -q '^top_routing ' signoff/pending; then \
	    echo "top_routing is listed in signoff/pending, but the top routes"; status=1; \
	  fi; \
	elif grep -q '^top_routing ' signoff/pending; then \
	  echo "the top's routing fails, as signoff/pending lists under top_routing; its flow check and equivalence are skipped"; \
	else \
	  echo "the top's routing fails, and signoff/pending lists no top_routing"; status=1; \
	fi; \
	exit $$status

ci: model-test checks-rtl bench route-ci early check-floorplan

# whole sign-off of both levels, the partition first, then the project's own checks
# every part runs, and the target fails at the end if any part failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff: port-final port-views top-final
	status=0; \
	signoff run signoff/sbc_port.toml --out build/signoff/sbc_port $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/sbc_top.toml --out build/signoff/sbc_top $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks-rtl checks-layout || status=1; \
	exit $$status

# placement picture of the top by unit, and its table of macros and units, from a finished top
# the layout is not a prerequisite, so that a picture of another build never remakes that build's DEF
PYTHON_EXE ?= python3
PICTURE_DEF ?= $(TOP_BUILD)/final.def
PICTURE_PORT_LEF ?= $(PORT_BUILD)/sbc_port.lef
PICTURE_TITLE ?= sbc_top by unit, $(PICTURE_DEF)
# the table counts each unit's cells in the spine, north of the memory columns, beside their upper
# half, in the channel's band, beside their lower half and south of them
PICTURE_BANDS ?= --y-bands 41.04 289.44 298.08 545.04 --x-range 122.256 173.664

pictures: flow/scripts/unit_picture.py
	@test -f $(PICTURE_DEF) -a -f $(PICTURE_PORT_LEF) || { echo "no $(PICTURE_DEF) or $(PICTURE_PORT_LEF); run make top-final first"; exit 1; }
	mkdir -p build/pictures
	set -o pipefail; $(PYTHON_EXE) flow/scripts/unit_picture.py --def $(PICTURE_DEF) \
	  --lef $(PICTURE_LEFS) $(call macro_lefs,$(SBC_TOP_MACROS)) $(PICTURE_PORT_LEF) \
	  --resolution 0.2 --text-scale 2.5 $(PICTURE_BANDS) --title "$(PICTURE_TITLE)" --png doc/images/sbc_top_units.png | tee build/pictures/sbc_top_units.rpt

# hold buffers of the routed top, by the pin that each chain pads
HOLD_NETLIST ?= $(TOP_BUILD)/final.v

hold-buffers:
	python3 scripts/hold_buffers.py $(HOLD_NETLIST)

clean:
	rm -rf build/*
