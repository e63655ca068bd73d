#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
cores=${NUM_CORES:-6}
logs=build/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*
results=()

# record a step's result for the summary
record() {
  results+=("$(printf '%-18s %s' "$1" "$2")")
  echo "=== make signoff: $1 $2"
}

# Read make's rule database once: a dry run of a step would stop on a clean
# tree, where the floorplan plan's recursive make needs a synthesis result.
rules=$($make_command --no-print-directory -pRrq : 2>/dev/null || true)

# run a make target of the project, failing clearly where it is missing
make_step() {
  local target=$1
  shift
  echo "=== make signoff: $target"
  if ! grep -q "^$target:" <<< "$rules"; then
    record "$target" "FAIL (no make target '$target')"
    return
  fi
  if $make_command --no-print-directory "$target" "$@" 2>&1 | tee "$logs/$target.log"; then
    record "$target" PASS
  else
    record "$target" "FAIL (see $logs/$target.log)"
  fi
}

# flow to the final database
make_step final NUM_CORES="$cores"
flow_passed=0
[[ ${results[-1]} == *PASS ]] && flow_passed=1

# sign-off command
if [ "$flow_passed" -eq 1 ]; then
  echo "=== make signoff: signoff run"
  signoff run signoff/ofdr_engine.toml -j 8 --record --out build/signoff/ofdr_engine 2>&1 | tee "$logs/signoff.log"
  verdict=$(grep -o 'SIGNOFF [A-Z]*' "$logs/signoff.log" | tail -1)
  case $verdict in
    "SIGNOFF PASS") record signoff PASS ;;
    "") record signoff "FAIL (no verdict, see $logs/signoff.log)" ;;
    *) record signoff "FAIL ($verdict, see build/signoff/ofdr_engine/report.json)" ;;
  esac
else
  record signoff "NOT RUN (no final database)"
fi

# project checks and hand-off views
export SCAN_STAGE=6_final
for target in four-state four-state-final four-state-bad scan-sim scan-sim-bad clock-trunks clock-trunks-bad \
  clock-slew clock-slew-bad sram-pin-slew sram-pin-slew-bad utilization utilization-bad lane-gating lane-gating-bad lane-gating-netlist \
  lane-gating-netlist-bad unit-gating unit-gating-bad unit-gating-phase-bad unit-gating-netlist \
  unit-gating-netlist-bad mutant-proof mutant-proof-bad power-table power-table-bad handoff; do
  if [ "$flow_passed" -eq 1 ]; then
    make_step "$target" NUM_CORES="$cores"
  else
    record "$target" "NOT RUN (no final database)"
  fi
done

# summary
failed=0
{
  echo "make signoff summary"
  for line in "${results[@]}"; do
    echo "  $line"
    [[ $line == *PASS ]] || failed=$((failed + 1))
  done
  if [ "$failed" -eq 0 ]; then
    echo "make signoff: every step passed"
  else
    echo "make signoff: $failed of ${#results[@]} steps did not pass; the design is not signed off"
  fi
} | tee "$logs/summary.txt"
grep -q 'every step passed' "$logs/summary.txt"
