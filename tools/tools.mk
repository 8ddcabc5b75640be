# every command line that names one of the team's tools

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOL_THREADS ?= 8

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis of one level, with its inner stages beside the netlist for the equivalence check
# $(1) design JSON, $(2) SDC, $(3) netlist, $(4) cell libraries, $(5) macro libraries,
# $(6) black-box modules, $(7) log
synth_run = DESIGN_JSON=$(1) SDC_FILE=$(2) SYNTH_NETLIST=$(3) SYNTH_STAGES=$(dir $(3))synth_stages \
  SYNTH_LIBS="$(4)" SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOX="$(6)" \
  DONT_USE_CELLS="$(SBC_DONT_USE)" SLVT_MAX_SHARE=$(SBC_SLVT_MAX_SHARE) SYNTH_LEAK_PRICE=$(SBC_LEAK_PRICE) SYNTH_REBUILD="$(SBC_REBUILD)" \
  SYNTH_THREADS=$(TOOL_THREADS) \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(7) 2>&1

# one stage of the layout flow, OpenROAD-flow-scripts on the router
# DONT_USE_CELLS goes on the command line because the platform's settings overwrite it
# $(1) level config, $(2) build folder, $(3) SDC, $(4) flow targets
orfs_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) SBC_BUILD=$(abspath $(2)) SBC_SDC=$(abspath $(3)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS="$(SBC_DONT_USE)" \
  $(4)

# a saved stage as DEF, for the checks and the pictures
# $(1) database, $(2) DEF, $(3) log
pnr_def = SBC_DB=$(abspath $(1)) SBC_DEF=$(abspath $(2)) \
  $(PNR_EXE) -exit -threads $(TOOL_THREADS) $(SBC_FLOW_DIR)/scripts/write_def.tcl > $(3) 2>&1

# a saved stage as a netlist without fill, taps and decaps
# $(1) database, $(2) netlist, $(3) log
pnr_netlist = SBC_DB=$(abspath $(1)) SBC_NETLIST=$(abspath $(2)) \
  $(PNR_EXE) -exit -threads $(TOOL_THREADS) $(SBC_FLOW_DIR)/scripts/write_netlist.tcl > $(3) 2>&1

# a script of the flow's own in one router session
# $(1) script, $(2) log, $(3) environment
pnr_script = $(3) $(PNR_EXE) -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# detailed routing must leave no marker in the router's report
# $(1) report
router_markers = @if grep -q 'violation type' $(1); then \
  echo "$$(grep -c 'violation type' $(1)) router violations left, see $(1)"; exit 1; fi

# no unconstrained endpoint, unclocked register or loop in the final timing, and no constraint
# that matches nothing in any stage's log
# $(1) report of the final constraint check, $(2) folder of the stage logs
constraint_gaps = @if grep -q . $(1); then cat $(1); exit 1; fi; \
  if grep -h -E 'STA-03[4-6][0-9]|STA-047[0-9]' $(2)/*.log; then echo "constraints match nothing, see $(2)"; exit 1; fi
