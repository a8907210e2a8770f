#!/bin/bash
# Usage: tests/check_model.sh [PLUSARGS]   (default: +test=random +seed=3)
set -euo pipefail
cd "$(dirname "$0")/.."
run=${1:-+test=random +seed=3}
out=${BENCH_OUT:-build/tb/rtl}
mkdir -p "$out"

# BAD CASES
for case in tests/cases/*.bad.log; do
  if python3 model/acq_model.py "$case" > "$out/model_case.txt"; then
    echo "FAIL: the model accepted $case"
    exit 1
  fi
  echo "refused $case: $(tail -1 "$out/model_case.txt")"
done

# ONE BENCH RUN
tests/run_bench.sh -j 1 "$run +log"
name=$(echo "$run +log" | tr -d '+' | tr ' ' ',')
python3 model/acq_model.py "$out/run.$name.log"
