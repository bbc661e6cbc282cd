# Jalandhar-WPE block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk

SIGNOFF_CONFIG := signoff/wpe.toml
CI_OUT := build/ci

.PHONY: help test ci ci-function ci-layout ci-early signoff bench units

help:
	@echo "make test      the CI test: bench, layout through placement, early sign-off, floorplan check"
	@echo "make bench     every bench run in Verilator"
	@echo "make units     unit tests"
	@echo "make layout    synthesis, floorplan, grid, scan, placement"
	@echo "make signoff   the full sign-off run"

test: ci

ci: ci-function ci-layout ci-early
	@echo "ci: all steps passed"

# Check the lock, the design description and every bench run
# Mutants run outside CI until their first full run has been read.
ci-function:
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function

# Build the full-size layout as far as the flow goes
ci-layout: layout check-floorplan-bad

# Hold the placed layout's constraints to the limits in every mode
ci-early: $(FLOW_BUILD)/6_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_placed.def --out $(CI_OUT)/early

bench: verilator-all

units: unit

signoff: layout
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/wpe
