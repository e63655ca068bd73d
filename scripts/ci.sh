#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
placed=build/flow/results/sky130hd/ofdr_engine/base/3_3_place_gp.odb
passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name: PASS"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== ci step $name: FAIL"
  fi
}

step model python3 -m pytest -q model/test_model.py
step signoff-function signoff run signoff/ofdr_engine.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff_ci -j "$jobs"
step unit-gating make unit-gating NUM_CORES="$jobs"
step unit-gating-bad make unit-gating-bad NUM_CORES="$jobs"
step unit-gating-phase-bad make unit-gating-phase-bad NUM_CORES="$jobs"
step flow-to-placement make ci-place NUM_CORES="$jobs"
step floorplan-check-bad make check-floorplan-bad
step signoff-early signoff run signoff/ofdr_engine.toml --early "$placed" --out build/signoff_early -j "$jobs"

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
