# Jalandhar-WPE block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk
include tools/gate.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/wpe.toml
CI_OUT := build/ci
CHECKS_OUT := $(FLOW_BUILD)/checks

# Project checks on the final layout, by pending-list name, and the bad inputs that each must refuse
CHECKS := clock_tree=clock-report floorplan=check-floorplan-final router_drc=check-route-drc \
	predictor_loop=check-loop top_metal2=check-topmetal2 scan_shift=scan-shift reset_x=xcheck \
	equivalence=equiv-final equivalence_steps=equiv-chain
BAD_CASES := clock_tree_bad=clock-report-bad floorplan_bad=check-floorplan-bad router_drc_bad=check-route-drc-bad \
	predictor_loop_bad=check-loop-bad top_metal2_bad=check-topmetal2-bad scan_shift_bad=scan-shift-bad \
	reset_x_bad=xcheck-bad equivalence_steps_bad=equiv-route-bad

.PHONY: help test ci ci-function ci-layout ci-early ci-route checks signoff bench units

help:
	@echo "make test      the CI test: bench, coverage and mutants, the layout to GDS, the project checks,"
	@echo "               the early sign-off run and the routed sign-off groups"
	@echo "make bench     every bench run in Verilator"
	@echo "make units     unit tests"
	@echo "make layout    synthesis, floorplan, grid, scan, placement"
	@echo "make route     the layout from the clock tree to the final files"
	@echo "make checks    the project checks on the final layout and their bad cases"
	@echo "make signoff   everything from a clean checkout to GDS, the checks and the whole sign-off run"

test: ci

ci: ci-function ci-layout ci-early ci-route
	@echo "ci: all steps passed"

# Check the lock, the design description, every bench run, coverage and mutants
ci-function:
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Build the full-size layout through detailed routing to GDS and run the project checks
ci-layout: route checks

# Hold the placed layout's constraints to the limits in every mode
ci-early: $(FLOW_BUILD)/6_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_placed.def --out $(CI_OUT)/early

# Hold the routed layout to the sign-off groups that a layout change can break
# A miss that signoff/pending lists leaves the verdict open and passes.
ci-route: $(FLOW_BUILD)/final/wpe.gds
	signoff run $(SIGNOFF_CONFIG) --only constrained,exceptions,macros,grid,routing,slack \
		--out $(CI_OUT)/route

# Run every project check, then every bad case
checks: $(FLOW_BUILD)/final/wpe.gds
	python3 scripts/run_checks.py --out $(CHECKS_OUT) $(CHECKS) --bad $(BAD_CASES)

bench: verilator-all

units: unit

# Rebuild everything and sign off
# The checks and the sign-off run both go ahead when the other fails, and either failure fails.
signoff: route
	status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/wpe || status=1; \
	exit $$status
