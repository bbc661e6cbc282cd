# Jalandhar-WPE block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk
include tools/gate.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/excerpts.mk

SIGNOFF_CONFIG := signoff/wpe.toml
CI_OUT := build/ci
CHECKS_OUT := $(FLOW_BUILD)/checks

# Project checks on the final layout, by pending-list name, and the bad inputs that each must refuse
CHECKS := clock_tree=clock-report floorplan=check-floorplan-final router_drc=check-route-drc \
	predictor_loop=check-loop top_metal2=check-topmetal2 scan_shift=scan-shift reset_x=xcheck \
	equivalence=equiv-final equivalence_steps=equiv-chain predictor_abutment=check-abutment views=check-views \
	kit_timing=check-kit-timing setup_margin=check-setup-margin
BAD_CASES := clock_tree_bad=clock-report-bad floorplan_bad=check-floorplan-bad router_drc_bad=check-route-drc-bad \
	predictor_loop_bad=check-loop-bad top_metal2_bad=check-topmetal2-bad scan_shift_bad=scan-shift-bad \
	reset_x_bad=xcheck-bad equivalence_bad=equiv-final-bad equivalence_steps_bad=equiv-route-bad \
	predictor_abutment_bad=check-abutment-bad views_bad=check-views-bad kit_timing_bad=check-kit-timing-bad \
	setup_margin_bad=check-setup-margin-bad

.PHONY: help test ci ci-function ci-units ci-layout ci-early ci-checks ci-route ci-grid ci-routing checks unit-lane signoff signoff-checks \
	signoff-run bench units views

help:
	@echo "make test      the CI test: bench, coverage and mutants, the layout to GDS, the project checks,"
	@echo "               the early sign-off run and the routed sign-off groups"
	@echo "make bench     every bench run in Verilator"
	@echo "make units     unit tests; make unit-lane and make unit-port run the lane's and the control port's alone"
	@echo "make layout    synthesis, floorplan, grid, scan, placement"
	@echo "make route     the layout from the clock tree to the final files"
	@echo "make checks    the project checks on the final layout and their bad cases"
	@echo "make views     the hand-off views of the final layout; make check-views checks them"
	@echo "make signoff   everything from a clean checkout: the layout, then its checks beside the sign-off run"
	@echo "               (SIGNOFF_ARGS=--record records the run)"

test: ci

# Run the parts side by side, one make slot each, and let every part finish when another fails
ci:
	$(MAKE) --no-print-directory -j 8 -k ci-function ci-units ci-layout ci-early ci-route ci-grid ci-routing
	@echo "ci: all parts passed"

# Cores of each part
# The layout and, after it, the routed groups and the routing group are the critical path. The
# routed groups' constraint audits wait for every timing session, and the sign-off command runs four
# of those at a time whatever -j allows, so they get a part of their own, without the power grid and
# macros (ci-grid), and the machine first. The parts off that path (function, units, early, grid and
# the checks) run at a lower priority (CI_NICE): they take the cores that the critical path leaves,
# which are many once the audits and the routing tiles, one after the other on 4 threads, are all
# that remains.
CI_NICE := nice -n 10
CI_FUNCTION_CORES := 5
CI_EARLY_CORES := 2
CI_ROUTE_CORES := 8
CI_GRID_CORES := 2
CI_ROUTING_CORES := 4
CI_CHECK_JOBS := 3
CI_CHECK_FIRST := equivalence_steps equivalence kit_timing clock_tree views setup_margin clock_tree_bad
CI_FUNCTION_GROUPS := lock,design,bench,coverage,mutants
CI_ROUTE_GROUPS := constrained,exceptions,slack
CI_GRID_GROUPS := macros,grid

# Run one part into its own log, and print the log's last lines when it fails: NAME, COMMAND
define ci_part
	@mkdir -p $(CI_OUT)
	@echo "ci: $(1) started at $$(date +%T)"
	@echo '$(strip $(2))' > $(CI_OUT)/$(1).log
	@if /usr/bin/time -f '%e s wall, %M kB largest process' -o $(CI_OUT)/$(1).time $(2) >> $(CI_OUT)/$(1).log 2>&1; then \
		echo "ci: $(1) passed at $$(date +%T), $$(tail -n 1 $(CI_OUT)/$(1).time)"; \
	else \
		echo "ci: $(1) FAILED at $$(date +%T), last lines of $(CI_OUT)/$(1).log:"; \
		tail -n 40 $(CI_OUT)/$(1).log; exit 1; \
	fi
endef

# Check the lock, the design description, every bench run, coverage and mutants
ci-function:
	$(call ci_part,function,$(CI_NICE) signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_CORES) --only $(CI_FUNCTION_GROUPS) \
		--out $(CI_OUT)/function)

# Run the lane unit test, which watches the write data that the bench cannot see, and the control
# port's test of both resets at every edge of an access
ci-units:
	$(call ci_part,units,$(CI_NICE) $(MAKE) --no-print-directory unit-lane unit-port)

# Build the full-size layout through detailed routing to GDS and run the project checks
ci-layout: route ci-checks

# Hold the placed layout's constraints to the limits in every mode
ci-early: $(FLOW_BUILD)/6_placed.odb
	$(call ci_part,early,$(CI_NICE) signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_CORES) --early $(FLOW_BUILD)/6_placed.def \
		--out $(CI_OUT)/early)

# Run the project checks three at a time, the longest lanes first
# CI_CHECK_FIRST gives the lanes to start ahead, by the checks' times in a run of the parts after the
# GDS on run 15's final files (commit 4cb23f5, three lanes): the equivalence steps and the direct
# equivalence job, each with its bad case (about 445 and 425 s), the kit cell check with its bad case
# (330 s), the clock report (135 s), the view check with its bad case (about 215 s), the setup margin
# check with its bad case (285 s) and the clock report's bad case (110 s). The short checks then
# fill in behind them.
# Each check runs as a make of its own, and -o keeps every one of them from rebuilding the stages
# that they all read, which two of them could otherwise do at once. The checks wait for the picture
# as well, to keep its threads out of their share.
CI_BUILT := $(FLOW_BUILD)/6_placed.odb $(FLOW_NETLIST) $(addprefix $(FLOW_BUILD)/final/wpe.,def v spef gds)

ci-checks: $(CI_BUILT) | $(FLOW_BUILD)/final/wpe.png
	$(call ci_part,checks,$(CI_NICE) python3 scripts/run_checks.py --jobs $(CI_CHECK_JOBS) $(addprefix --first ,$(CI_CHECK_FIRST)) \
		$(addprefix --old ,$(CI_BUILT)) --out $(CHECKS_OUT) $(CHECKS) --bad $(BAD_CASES))

# Hold the routed layout to the sign-off groups that a layout change can break
# A miss that signoff/pending lists leaves the verdict open and passes.
ci-route: $(FLOW_BUILD)/final/wpe.gds
	$(call ci_part,route,signoff run $(SIGNOFF_CONFIG) -j $(CI_ROUTE_CORES) --only $(CI_ROUTE_GROUPS) \
		--out $(CI_OUT)/route)

# Hold the routed layout's power grid and macros to their sign-off groups, in a run of their own so
# that they take no slot from the timing sessions that the constraint audits wait for
ci-grid: $(FLOW_BUILD)/final/wpe.gds
	$(call ci_part,grid,$(CI_NICE) signoff run $(SIGNOFF_CONFIG) -j $(CI_GRID_CORES) --only $(CI_GRID_GROUPS) --out $(CI_OUT)/grid)

# Check the routing with the router's checker, tile after tile
ci-routing: $(FLOW_BUILD)/final/wpe.gds
	$(call ci_part,routing,signoff run $(SIGNOFF_CONFIG) -j $(CI_ROUTING_CORES) --only routing --out $(CI_OUT)/routing)

# Run every project check, then every bad case
# The synthesized netlist is up to date once the layout is, and its rule must not run again from a
# check.
CHECK_OLD ?= $(SYNTH_DIR)/wpe.v
CHECK_JOBS ?= 1

checks: $(FINAL_DIR)/wpe.gds $(FINAL_DIR)/wpe.spef
	python3 scripts/run_checks.py --jobs $(CHECK_JOBS) $(addprefix --first ,$(CI_CHECK_FIRST)) \
		$(addprefix --old ,$(CHECK_OLD)) --out $(CHECKS_OUT) $(CHECKS) --bad $(BAD_CASES)

bench: verilator-all

units: unit-core unit-lane

# Lane unit test in Verilator: every token beat and learner offer against the model, and the watch on
# the write data of unwritten register-file windows and output FIFO columns
LANE_UNIT_BUILD := build/lane

unit-lane:
	mkdir -p $(LANE_UNIT_BUILD)/obj
	verilator --binary --timing -Wno-fatal --top-module lane_tb -Mdir $(LANE_UNIT_BUILD)/obj -j 4 -f tb/unit/lane.f \
		> $(LANE_UNIT_BUILD)/build.log 2>&1 || (tail -n 40 $(LANE_UNIT_BUILD)/build.log; exit 1)
	set -o pipefail; $(LANE_UNIT_BUILD)/obj/Vlane_tb 2>&1 | tee $(LANE_UNIT_BUILD)/run.log
	grep -v '^- ' $(LANE_UNIT_BUILD)/run.log | tail -n 1 | grep -qx PASS

# Rebuild everything and sign off
# After the route, the project checks go side by side with the sign-off run. Every part goes ahead
# when another fails, and any failure fails. SIGNOFF_ARGS=--record writes the run's figures into
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := build/signoff/parts

# Cores of the sign-off run beside the checks
# The checks run two at a time with 4 threads each (5 for the equivalence checker), so 7 keeps
# the machine within 15 cores.
SIGNOFF_SHARED_CORES := 7

# The layout files, which neither lane may remake once the route has run or failed
SIGNOFF_BUILT := $(CI_BUILT) $(FLOW_BUILD)/final/wpe.odb

# Run one part into its own log, and say how it ended: NAME, COMMAND
define signoff_part
	mkdir -p $(SIGNOFF_PARTS); \
	echo "signoff: $(1) started at $$(date +%T), log $(SIGNOFF_PARTS)/$(1).log"; \
	if $(2) > $(SIGNOFF_PARTS)/$(1).log 2>&1; then \
		echo "signoff: $(1) passed at $$(date +%T)"; \
	else \
		echo "signoff: $(1) FAILED at $$(date +%T), last lines of $(SIGNOFF_PARTS)/$(1).log:"; \
		tail -n 30 $(SIGNOFF_PARTS)/$(1).log; status=1; \
	fi
endef

signoff:
	status=0; \
	$(call signoff_part,route,$(MAKE) --no-print-directory route); \
	$(MAKE) --no-print-directory -j 2 -k signoff-checks signoff-run || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the parts above"; exit 1; fi; \
	echo "signoff: every part passed"

# The project checks on the final layout
signoff-checks:
	status=0; \
	$(call signoff_part,checks,$(MAKE) --no-print-directory $(addprefix -o ,$(SIGNOFF_BUILT)) checks \
		CHECK_OLD="$(SIGNOFF_BUILT)" CHECK_JOBS=$(CI_CHECK_JOBS)); \
	exit $$status

# The sign-off run
signoff-run:
	status=0; \
	$(call signoff_part,signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_SHARED_CORES) $(SIGNOFF_ARGS) \
		--out build/signoff/wpe); \
	exit $$status
