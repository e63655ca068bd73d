#!/usr/bin/env bash
# Unit clock-gating simulation
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "UNIT-GATING FAIL: $*"
  exit 1
}

# The sign-off bench may not reach inside the design, so the unit gate monitor
# is bound to the sdlclkp_2 cell only in this build of the same bench, for the
# RTL and for a gate-level netlist (UNIT_GATING_NETLIST) alike.
out=${UNIT_GATING_DIR:-build/unit_gating}
rtl_dir=${UNIT_GATING_RTL:-rtl}
netlist=${UNIT_GATING_NETLIST:-}
read -r -a runs <<< "${UNIT_GATING_RUNS-basic workload}"
[ "${#runs[@]}" -gt 0 ] || fail "no runs in UNIT_GATING_RUNS"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a rtl_files <<< "$files"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
read -r -a bench_files <<< "$files"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$rtl_dir/ofdr_pkg.sv")
[ -n "$lanes" ] || fail "no LANES in $rtl_dir/ofdr_pkg.sv"

# list the planned gates, seven in the units and one per lane
expected=(u_gauge_unit/u_store_gate u_gauge_unit/u_control_gate u_config_regs/u_start_gate
  u_config_regs/u_step_gate u_config_regs/u_gauge_gate u_config_regs/u_commit_gate u_engine_core/u_postchirp/u_gate)
for ((lane = 0; lane < lanes; lane++)); do
  expected+=("u_engine_core/u_lane_array/g_lane[$lane].u_lane/u_drain_gate")
done
gates=${#expected[@]}

# collect the sources
sources=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv)
defines=()
if [ -n "$netlist" ]; then
  # zero-delay netlist with cell models from Liberty
  scripts/cell_models.sh "$out/cells.v"
  sources=("$out/cells.v" tests/scan/sdlclkp_model.v "${sources[@]}" "$rtl_dir/ofdr_pkg.sv" "$netlist")
  defines=()
  design=$netlist
else
  sources=(tests/scan/sdlclkp_model.v "${sources[@]}")
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/${file#rtl/}")
  done
  design=$rtl_dir
fi
sources+=("${bench_files[@]}" tests/gating/unit_gate_monitor_pkg.sv tests/gating/unit_gate_monitor.sv
  tests/gating/sram_clock_monitor.sv)

# check the inputs and tools
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$out"

# A netlist must hold exactly the planned sdlclkp_2 cells under their RTL
# names, or the monitor would count the wrong gates.
if [ -n "$netlist" ]; then
  found=$(sed -nE 's/^ *sky130_fd_sc_hd__sdlclkp_2 +\\?([^ (]+).*/\1/p' "$netlist" | sort)
  wanted=$(printf '%s/u_cell\n' "${expected[@]}" | sort)
  count=$(grep -c . <<< "$found" || true)
  [ -z "$found" ] || sed 's/^/unit clock gate cell: /' <<< "$found"
  if [ "$count" -ne "$gates" ]; then
    fail "$count sky130_fd_sc_hd__sdlclkp_2 cells in $netlist, expected $gates"
  fi
  if [ "$found" != "$wanted" ]; then
    comm -13 <(echo "$found") <(echo "$wanted") | sed 's/^/missing: /'
    comm -23 <(echo "$found") <(echo "$wanted") | sed 's/^/unexpected: /'
    fail "the sky130_fd_sc_hd__sdlclkp_2 cells in $netlist are not the planned gates"
  fi
fi

# A netlist must also hold one sdlclkp_1 cell at each gated SRAM.
if [ -n "$netlist" ]; then
  sram_pattern='^ *sky130_fd_sc_hd__sdlclkp_1 +\\?[^ ]*[./]u_sram/u_clock_gate/g_gate\.u_cell '
  sram_gates=$(grep -cE "$sram_pattern" "$netlist" || true)
  grep -E "$sram_pattern" "$netlist" | sed -E 's/^ *([^ ]+) +([^ ]+) .*/SRAM clock gate cell: \2/'
  [ "$sram_gates" -eq 7 ] || fail "$sram_gates SRAM clock gate cells in $netlist, expected 7"
fi

# build the bench with the monitors bound
echo "building the bench from $design with the unit gate monitor ($gates gates expected)"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --top-module ofdr_engine_tb --x-initial unique --x-assign unique "${defines[@]}" -Itb -I"$rtl_dir" \
  --build-jobs "${UNIT_GATING_JOBS:-4}" --Mdir "$out/obj" -o bench "${sources[@]}" >"$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; fail "build error (log $out/build.log)"; }
echo "built in $((SECONDS - start)) s"

# run and read both verdicts
status=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  echo "running +test=$run"
  start=$SECONDS
  set +e
  timeout "${UNIT_GATING_TIMEOUT:-3600}" "$out/obj/bench" +verilator+seed+1 +test="$run" +period_ns="$period" \
    +unit_gates="$gates" >"$log" 2>&1
  code=$?
  set -e
  grep -E 'FAIL' "$log" | grep -v 'unit clock gate' | head -12 || true
  grep -E 'unit clock gate ' "$log" || true
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  gating=$(grep -E '^UNIT-GATING (PASS|FAIL)' "$log" | tail -n 1 || true)
  sram=$(grep -E '^SRAM-GATING (PASS|FAIL)' "$log" | tail -n 1 || true)
  grep -E '^sram clock: ' "$log" || true
  [ -z "$sram" ] || echo "$sram"
  if [ "$code" -ne 0 ] || [ "$bench" != "BENCH PASS" ] || [ "$gating" != "UNIT-GATING PASS" ] ||
    [ "${sram%%:*}" != "SRAM-GATING PASS" ]; then
    echo "UNIT-GATING FAIL: +test=$run (exit $code, ${bench:-no bench verdict}, ${gating:-no gating verdict},\
 ${sram:-no SRAM gating verdict}, log $log)"
    status=1
  else
    echo "UNIT-GATING PASS: +test=$run in $((SECONDS - start)) s"
  fi
done
exit $status
