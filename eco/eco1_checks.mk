# Project checks and views of the ECO 1 layout

ECO1_CHECKS := $(ECO1_BUILD)/checks
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_FINAL_DIR := $(abspath $(ECO1_BUILD)/final)
ECO1_CHECK_SOURCE ?= $(ECO1_SOURCE)
ECO1_CHECK_SYNTH ?= $(ECO1_BUILD)/synth

.PHONY: eco1-checks eco1-views

# Point the block's checks at the ECO build
# The final layout goes by its absolute path, so that no layout rule matches it and no check can
# start the block's flow in the ECO's folder. FLOW_BUILD and FLOW_NETLIST are exported by this make
# and must be given again, or a nested make keeps the block's values. The checks' own files, the
# bad inputs among them, all go under the checks folder, and the views into a folder of their own.
ECO1_CHECK_SETTINGS = FLOW_BUILD=$(ECO1_BUILD) FINAL_DIR=$(ECO1_FINAL_DIR) \
	SYNTH_DIR=$(ECO1_CHECK_SYNTH) FLOW_NETLIST=$(ECO1_CHECK_SYNTH)/wpe.v \
	RTL_FILES="$$(ls $(ECO1_CHECK_SOURCE)/rtl/*.sv | tr '\n' ' ')" GATE_BENCH=$(ECO1_CHECK_SOURCE)/tb/gate \
	CHECK_BUILD=$(ECO1_CHECKS) STAGE_TIMES=$(ECO1_CHECKS)/times.txt CLOCK_REPORT_DIR=$(ECO1_CHECKS) \
	GATE_BUILD=$(ECO1_CHECKS)/gate EQUIV_DIR=$(ECO1_CHECKS)/equiv EQUIV_FINAL_DIR=$(ECO1_CHECKS)/equiv_final \
	EQUIV_ROUTE_DIR=$(ECO1_CHECKS)/equiv_route FLOORPLAN_CASES=$(ECO1_CHECKS)/cases \
	FLOORPLAN_BAD_LAYOUT=$(ECO1_FINAL_DIR)/wpe.def FLOORPLAN_BAD_DEF=$(ECO1_FINAL_DIR)/wpe.def FLOORPLAN_BAD_STAGE=final \
	VIEWS_DIR=$(ECO1_VIEWS) ROUTE_DRC_REPORTS="$(ECO1_DRC_REPORTS)"

# Run every project check and bad case on the ECO layout, then the ECO's own layout check
# The ECO keeps no placed layout, so the floorplan's bad case flips a macro of the final one.
eco1-checks: $(ECO1_SOURCE)/applied
	mkdir -p $(ECO1_CHECKS)
	status=0; \
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory eco1-timing eco1-timing-bad eco1-timing-open-bad || status=1; \
	exit $$status

# Write the hand-off views of the ECO layout
eco1-views:
	mkdir -p $(ECO1_VIEWS)
	$(MAKE) --no-print-directory views $(ECO1_CHECK_SETTINGS)
