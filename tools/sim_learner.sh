#!/bin/bash
# Learner unit test in Poppy
#
# tools/sim_learner.sh [LANES...]   seeds come from SEEDS, default "1 2 3", output to LEARN_BUILD, default build/learn

set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list=${*:-"2 3 4 5"}
seeds=${SEEDS:-"1 2 3"}
out=${LEARN_BUILD:-build/learn}
mkdir -p $out/poppy
failed=0

for lanes in $lanes_list; do
  for seed in $seeds; do
    echo "sim_learner: $lanes lanes, seed $seed"
    log=$out/poppy_${lanes}_seed$seed.log
    if poppy sim -f tb/unit/learner.f --top learner_tb --seed $seed --timescale 1ns/1ps -G LANES=$lanes \
        --threads 4 --cache $out/poppy > $log 2>&1 && grep -q '^PASS' $log; then
      grep -E 'ready|done' $log | sed 's/^/  /'
      echo "sim_learner: $lanes lanes, seed $seed passed"
    else
      tail -5 $log
      echo "sim_learner: $lanes lanes, seed $seed FAILED"
      failed=$((failed + 1))
    fi
  done
done

exit $failed
