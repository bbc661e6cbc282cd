#!/bin/bash
# Learner unit test in Verilator
#
# scripts/verilate_learner.sh [LANES...]   seeds come from SEEDS, default "1 2", output to LEARN_BUILD, default build/learn

set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list=${*:-4}
seeds=${SEEDS:-"1 2"}
out=${LEARN_BUILD:-build/learn}
mkdir -p $out
failed=0

# Lint the design alone
kit_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "verilate_learner: lint"
verilator --lint-only -Wall -DFUNCTIONAL --top-module wpe_learner tb/unit/learner_lint.vlt \
  rtl/wpe_clock_gate.sv rtl/wpe_sram_2p.sv rtl/wpe_learn_*.sv rtl/wpe_learner.sv tb/cells/sg13g2_slgcp_1.v \
  $kit_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

for lanes in $lanes_list; do
  # Build without C++ optimisation, as the run is far shorter than the compile
  echo "verilate_learner: building for $lanes lanes"
  verilator --binary --timing --assert --timescale 1ns/1ps --build-jobs 4 -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -GLANES=$lanes --top-module learner_tb -Mdir $out/verilator_$lanes \
    tb/unit/learner_lint.vlt -f tb/unit/learner.f > $out/verilator_$lanes.log 2>&1

  for seed in $seeds; do
    echo "verilate_learner: $lanes lanes, seed $seed"
    log=$out/verilator_${lanes}_seed$seed.log
    if $out/verilator_$lanes/Vlearner_tb +verilator+seed+$seed > $log 2>&1 && grep -q '^PASS' $log; then
      grep -E 'ready|done' $log | sed 's/^/  /'
      echo "verilate_learner: $lanes lanes, seed $seed passed"
    else
      tail -5 $log
      echo "verilate_learner: $lanes lanes, seed $seed FAILED"
      failed=$((failed + 1))
    fi
  done
done

exit $failed
