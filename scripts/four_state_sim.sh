#!/usr/bin/env bash
# Four-state netlist simulation
set -euo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
results=$flow_dir/results/sky130hd/ofdr_engine/base
# the synthesized netlist, the final one or a given file, and the bench's plusargs
netlist=$results/1_2_yosys.v
plusargs=()
for arg in "$@"; do
  case $arg in
    --final) netlist=$results/6_final.v ;;
    +*) plusargs+=("$arg") ;;
    *) netlist=$arg ;;
  esac
done

out=${FOUR_STATE_DIR:-build/four_state}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
  "$netlist"
  tests/four_state/reset_pulse.sv
  tests/four_state/four_state_tb.sv
)

# check the inputs and tools
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FOUR-STATE FAIL: missing $file"
    exit 1
  fi
done
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"
log=$out/four_state.log

# compile with the kit's functional models
# Sequential primitives get a unit delay, so that a register's output changes
# after every flop on a zero-delay clock net has sampled it.
echo "compiling $netlist"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOUR-STATE FAIL: compile error"; exit 1; }
echo "compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
echo "simulating ${plusargs[*]:-with the default reset lengths}"
set +e
vvp -n "$out/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
echo "simulated in $((SECONDS - start)) s"

# require the bench's own verdict and a clean exit
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS$' "$log" || grep -q 'FAIL' "$log"; then
  echo "FOUR-STATE FAIL: $netlist (exit $status, log $log)"
  exit 1
fi
echo "FOUR-STATE PASS: $netlist"
