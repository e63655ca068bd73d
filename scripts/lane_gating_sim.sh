#!/usr/bin/env bash
# Lane clock-gating simulation
set -euo pipefail
cd "$(dirname "$0")/.."

# The sign-off bench may not reach inside the design, so the clock-gate
# monitor is bound only in this build of the same bench. It binds to the
# clock-gate cell and takes the lane number from the instance's name, in the
# RTL and in a gate-level netlist (LANE_GATING_NETLIST) alike.
out=${LANE_GATING_DIR:-build/lane_gating}
rtl_dir=${LANE_GATING_RTL:-rtl}
netlist=${LANE_GATING_NETLIST:-}
read -r -a runs <<< "${LANE_GATING_RUNS:-basic workload}"
read -r -a rtl_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$rtl_dir/ofdr_pkg.sv")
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
sources+=("${bench_files[@]}" tb/gate_monitor.sv)

# check the inputs and tools
for file in "${sources[@]}"; do
  [ -s "$file" ] || { echo "LANE-GATING FAIL: missing $file"; exit 1; }
done
command -v verilator >/dev/null || { echo "LANE-GATING FAIL: verilator not found"; exit 1; }
mkdir -p "$out"

# A netlist must hold one clock-gate cell of the monitored kind for each lane,
# named after its lane, or the monitor would watch nothing.
if [ -n "$netlist" ]; then
  pattern='^ *sky130_fd_sc_hd__sdlclkp_4 \\[^ ]*g_lane\[[0-9]+\]\.u_lane/u_gate/u_cell '
  found=$(grep -cE "$pattern" "$netlist" || true)
  grep -E "$pattern" "$netlist" | sed -E 's/^ *([^ ]+) ([^ ]+) .*/lane clock gate: \2 (\1)/'
  if [ "$found" != "$lanes" ]; then
    echo "LANE-GATING FAIL: $found lane clock-gate cells named in $netlist, expected $lanes"
    exit 1
  fi
fi

# build the bench with the monitor bound
echo "building the bench from $design with the clock-gate monitor"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --top-module ofdr_engine_tb --x-initial unique --x-assign unique "${defines[@]}" -Itb -I"$rtl_dir" \
  --build-jobs "${LANE_GATING_JOBS:-4}" --Mdir "$out/obj" -o bench "${sources[@]}" >"$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "LANE-GATING FAIL: build error"; exit 1; }
echo "built in $((SECONDS - start)) s"

# run and read each verdict
status=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  echo "running +test=$run"
  set +e
  "$out/obj/bench" +verilator+seed+1 +test="$run" +period_ns="$period" >"$log" 2>&1
  code=$?
  set -e
  grep -E 'FAIL|lanes gated over|clock enabled for' "$log" | head -12 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "LANE-GATING FAIL: +test=$run (exit $code, log $log)"
    status=1
  elif ! grep -q 'lanes gated over' "$log" || ! grep -q 'clock enabled for' "$log"; then
    echo "LANE-GATING FAIL: +test=$run checked no idle stretch or no job (log $log)"
    status=1
  else
    echo "LANE-GATING PASS: +test=$run"
  fi
done
exit $status
