# station beam combiner: bench, flow and sign-off of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := ci
LEVELS := sbc_port sbc_top

include flow/flow.mk
include tools/checks.mk

.PHONY: ci model-test cases bench early place check-floorplan signoff clean

# model and cases
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/gen_cases.py

# testbench, design and lock at both levels, and the mutants that the testbench must catch
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j 4 --out build/signoff/$$level.bench || exit 1; \
	done

# layout of both levels as far as the flow goes
place: port-place top-place

# constraints and taps on the placed layouts
early: $(PORT_BUILD)/placed.def $(TOP_BUILD)/placed.def
	signoff run signoff/sbc_port.toml --early $(PORT_BUILD)/placed.def --out build/signoff/sbc_port.early
	signoff run signoff/sbc_top.toml --early $(TOP_BUILD)/placed.def --out build/signoff/sbc_top.early

check-floorplan: $(PORT_BUILD)/placed.def $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py $(PORT_BUILD)
	python3 scripts/check_floorplan.py $(TOP_BUILD)

ci: model-test checks-rtl bench flow-ci early check-floorplan

# whole sign-off of both levels, the partition first, then the project's own checks
signoff: port-final port-views top-final
	signoff run signoff/sbc_port.toml --out build/signoff/sbc_port
	signoff run signoff/sbc_top.toml --out build/signoff/sbc_top
	$(MAKE) checks-rtl checks-layout

clean:
	rm -rf build/*
