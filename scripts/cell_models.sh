#!/usr/bin/env bash
# Cell models for a zero-delay netlist run
set -euo pipefail

# Write the kit's cells from their Liberty functions, whose flip-flops take
# their data with nonblocking assignments. In the kit's own functional models
# a flip-flop's output changed before an SRAM clocked through a gate had
# sampled it, and ring reads of the window table returned 0 (run r21). The
# clock gates have no function in Liberty and come from tests/scan.
out=${1:?usage: cell_models.sh FILE}
lib=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
[ -s "$lib" ] || { echo "cell models: missing $lib"; exit 1; }
command -v yosys >/dev/null || { echo "cell models: yosys not found"; exit 1; }
mkdir -p "$(dirname "$out")"
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out" > "$out.log" 2>&1 ||
  { tail -5 "$out.log"; echo "cell models: yosys failed"; exit 1; }
grep -q '^module sky130_fd_sc_hd__sdfrtp_1' "$out" || { echo "cell models: no flip-flop model in $out"; exit 1; }
echo "cell models: $(grep -c '^module' "$out") cells in $out"
