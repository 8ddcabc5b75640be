# station beam combiner: bench, flow and sign-off of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := ci
LEVELS := sbc_port sbc_top

include flow/flow.mk
include tools/checks.mk

.PHONY: ci route-ci model-test cases bench early place check-floorplan signoff clean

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

check-floorplan: $(PORT_BUILD)/placed.def $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py $(PORT_BUILD)
	python3 scripts/check_floorplan.py $(TOP_BUILD)

# the partition routes with no router marker; the top's routing may fail only while
# signoff/pending lists it under top_routing, and the row must go once the top routes
route-ci: port-route
	if $(MAKE) top-route; then \
	  if grep -q '^top_routing ' signoff/pending; then \
	    echo "top_routing is listed in signoff/pending, but the top routes"; exit 1; \
	  fi; \
	else \
	  grep -q '^top_routing ' signoff/pending || exit 1; \
	  echo "the top's routing fails, as signoff/pending lists under top_routing"; \
	fi

ci: model-test checks-rtl bench route-ci early check-floorplan

# whole sign-off of both levels, the partition first, then the project's own checks
signoff: port-final port-views top-final
	signoff run signoff/sbc_port.toml --out build/signoff/sbc_port
	signoff run signoff/sbc_top.toml --out build/signoff/sbc_top
	$(MAKE) checks-rtl checks-layout

clean:
	rm -rf build/*
