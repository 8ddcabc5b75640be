# the project's own checks beside sign-off

# threads of the simulator's build, the elaborations and the router sessions
export SIM_BUILD_THREADS ?= 4
export LAYOUT_THREADS ?= 4

# each level's routed netlist and parasitics, as the sign-off run writes them
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_PORT_NETLIST ?= $(CHECK_SIGNOFF_DIR)/sbc_port/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF_DIR)/sbc_top/layout/final.v
# the sign-off run names its parasitics by the corner's short name
CHECK_SPEF_NAME = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
CHECK_PORT_SPEF = $(CHECK_SIGNOFF_DIR)/sbc_port/parasitics/$(call CHECK_SPEF_NAME,$(1)).spef
CHECK_TOP_SPEF = $(CHECK_SIGNOFF_DIR)/sbc_top/parasitics/$(call CHECK_SPEF_NAME,$(1)).spef
CHECK_CORNERS ?= slow fast

.PHONY: checks-rtl checks-layout check-reset check-div-sync check-scan-mode check-lanes check-scan check-clock-tree \
  check-flat-timing check-div-sync-netlist clock-pairs check-reset-alone check-reset-traffic check-clock-tree-cts \
  check-shift-restart check-clock-tree-corners

checks-rtl: check-reset check-div-sync check-scan-mode check-shift-restart check-lanes check-reset-alone \
  check-reset-traffic

checks-layout: check-scan check-clock-tree check-clock-tree-corners check-flat-timing check-div-sync-netlist

# four-state simulations of the top's RTL
check-reset:
	python3 scripts/check_four_state.py reset

check-div-sync:
	python3 scripts/check_four_state.py div-sync

# the top-level testbench: each reset alone from unknown and random start states, and the resets
# released in each clk_dsp cycle of the slower clock in mid-traffic, in about three minutes
check-reset-alone:
	python3 scripts/check_four_state.py reset-alone

check-reset-traffic:
	python3 scripts/check_four_state.py reset-traffic

# the same on the routed netlists of both levels, in about ten minutes
DIV_SYNC_TOP_NETLIST ?= build/sbc_top/final.v
DIV_SYNC_PORT_NETLIST ?= build/sbc_port/final.v

check-div-sync-netlist:
	python3 scripts/check_four_state.py div-sync --name div-sync-netlist \
	  --netlist $(DIV_SYNC_TOP_NETLIST) --netlist $(DIV_SYNC_PORT_NETLIST)

check-scan-mode:
	python3 scripts/check_four_state.py scan-mode

# a shift in mid-traffic and a restart under every reset, eight runs in under a minute
check-shift-restart:
	python3 scripts/check_four_state.py shift-restart

# lane counts at elaboration
check-lanes:
	python3 scripts/check_lanes.py

# scan shift through every chain of each level
check-scan:
	python3 scripts/check_scan.py --name scan_port --top sbc_port --netlist $(CHECK_PORT_NETLIST)
	python3 scripts/check_scan.py --name scan_top --top sbc_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST)

# insertion, skew and clock-path slew of the flat layout, at every corner of sign-off's run: the
# check fails when the run holds parasitics of a corner that it does not read
CLOCK_TREE_NAME ?= clock_tree
CLOCK_TREE_CORNERS ?= slow typical fast
CLOCK_TREE_MODES ?= func=constraints/sbc_top.func.sdc shift=constraints/sbc_top.shift.sdc
CLOCK_TREE_PARASITICS ?= $(CHECK_SIGNOFF_DIR)/sbc_top/parasitics/*.spef $(CHECK_SIGNOFF_DIR)/sbc_port/parasitics/*.spef

check-clock-tree:
	python3 scripts/check_clock_tree.py --name $(CLOCK_TREE_NAME) --top sbc_top \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) \
	  $(foreach mode,$(CLOCK_TREE_MODES),--mode $(mode)) --corner $(CLOCK_TREE_CORNERS) \
	  $(foreach files,$(CLOCK_TREE_PARASITICS),--all-parasitics '$(files)') \
	  $(foreach corner,$(CLOCK_TREE_CORNERS),--spef $(corner)=$(call CHECK_TOP_SPEF,$(corner)) --block-spef $(corner)=$(call CHECK_PORT_SPEF,$(corner)))

# the test of that check's corners: its report holds the rows of the slow, typical and fast corners
# in both modes, it fails when a corner of sign-off's run is left unread, and it fails on typical
# rows alone held to a doctored 40 ps
check-clock-tree-corners: check-clock-tree
	python3 scripts/check_clock_tree_corners.py --report build/checks/$(CLOCK_TREE_NAME)/report.txt \
	  --mode $(CLOCK_TREE_MODES)

# the same at the top's clock-tree stage, on its placement estimate, with the routed partition
# whose one set of wire values serves both corners. the flow writes the estimate at its own
# corners, and the check fails when it leaves one of them unread
CTS_TOP_RESULTS ?= build/sbc_top/results/asap7/sbc_top/base
CTS_PORT_SPEF ?= build/sbc_port/results/asap7/sbc_port/base/6_final.spef
CTS_CORNERS ?= slow fast

check-clock-tree-cts:
	python3 scripts/check_clock_tree.py --name clock_tree_cts --top sbc_top --netlist $(CTS_TOP_RESULTS)/4_cts.v \
	  --netlist build/sbc_port/final.v --corner $(CTS_CORNERS) --all-parasitics '$(CTS_TOP_RESULTS)/4_cts_*.spef' \
	  $(foreach corner,$(CTS_CORNERS),--spef $(corner)=$(CTS_TOP_RESULTS)/4_cts_$(corner).spef --block-spef $(corner)=$(CTS_PORT_SPEF))

# setup and hold of the flat layout in both modes, the partition's own registers included
check-flat-timing:
	python3 scripts/check_flat_timing.py --top sbc_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) \
	  --corner $(CHECK_CORNERS) \
	  $(foreach corner,$(CHECK_CORNERS),--spef $(corner)=$(call CHECK_TOP_SPEF,$(corner)) --block-spef $(corner)=$(call CHECK_PORT_SPEF,$(corner)))

# worst slack of every clock pair of the flat layout, written to doc/clock_pairs.rst
# RUN and COMMIT name the run and the commit that made the layout
clock-pairs:
	python3 scripts/clock_pairs.py --run "$(RUN)" --commit "$(COMMIT)" --top sbc_top \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) --corner $(CHECK_CORNERS) \
	  $(foreach corner,$(CHECK_CORNERS),--spef $(corner)=$(call CHECK_TOP_SPEF,$(corner)) --block-spef $(corner)=$(call CHECK_PORT_SPEF,$(corner)))
