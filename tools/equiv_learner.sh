#!/bin/bash
# Learner equivalence, RTL against the synthesis netlist
#
# tools/equiv_learner.sh   after tools/synth_learner.tcl has written $LEARN_BUILD/synth (default build/learn)

set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
sources="rtl/wpe_clock_gate.sv rtl/wpe_sram_2p.sv rtl/wpe_learn_bound.sv rtl/wpe_learn_bin.sv
  rtl/wpe_learn_queue.sv rtl/wpe_learn_control.sv rtl/wpe_learn_node.sv rtl/wpe_learn_engine.sv rtl/wpe_learner.sv"

# Work in the real folder with the inputs one level below, as the checker asks
out=${LEARN_BUILD:-build/learn}
mkdir -p $out
work=$(realpath $out)/equiv
rm -rf $work
mkdir -p $work/in
cp -r $out/synth/wpe_learner.v $out/synth/stages $work/in/

echo "equiv_learner: writing the reference"
gatesyn ref --top wpe_learner --lib $cells --lib $macro --all-boxes --ignore-assertions \
  -o $work/in/ref.v --findings $work/in/findings.txt $sources
grep -v -E '^(wire|memory|module|file|box) ' $work/in/findings.txt | sed 's/^/  /' || true

cat > $work/job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/wpe_learner.v', 'in/ref.v.boxes']
verilog_design1_top: 'wpe_learner'
verilog_design2_top: 'wpe_learner'
liberty_files: ['$cells', '$macro']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv_learner: proving"
cd $work
eqcheck --config job.yaml
echo "equiv_learner: equivalent"
