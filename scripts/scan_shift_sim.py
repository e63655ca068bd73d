#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# chains of each clock port, in scan port order
CHAIN_PLAN = [("core_clk", 6), ("smp_clk", 1), ("ring_clk", 1)]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def run(command, log):
    print("scan_shift_sim: " + " ".join(str(part) for part in command[:3]) + " ...", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run([str(part) for part in command], stdout=stream,
                                stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        sys.exit(f"scan_shift_sim: {command[0]} failed, see {log}")


def parse_netlist(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins, match.span(3))
    if not cells:
        sys.exit("scan_shift_sim: no cell instances found in the netlist")
    return cells


def clock_port(cells, drivers, net):
    # follow the clock back to its port through gates and buffers
    inverted = False
    for _ in range(64):
        if net in ("core_clk", "smp_clk", "ring_clk"):
            return net, inverted
        if net not in drivers:
            return None, inverted
        name, pin = drivers[net]
        master = cells[name][0]
        if re.search(r"__s?dlclkp_", master):
            net = cells[name][1]["CLK"]
        elif re.search(r"__(clk)?inv_", master):
            net = cells[name][1]["A"]
            inverted = not inverted
        elif re.search(r"__(clk)?buf_|__clkdlybuf|__dlygate", master):
            net = cells[name][1]["A"]
        else:
            return None, inverted
    return None, inverted


def expected_lengths(cells):
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    domains = {port: 0 for port, _ in CHAIN_PLAN}
    for name, (master, pins, _) in cells.items():
        if "SCD" not in pins and not re.search(r"__s?e?df", master):
            continue
        if "SCD" not in pins:
            sys.exit(f"scan_shift_sim: flop {name} ({master}) has no scan input")
        port, inverted = clock_port(cells, drivers, pins.get("CLK", ""))
        if port is None or inverted:
            sys.exit(f"scan_shift_sim: no rising-edge clock port found behind {name}")
        domains[port] += 1

    # the stitch balances each domain's chains, the longer ones first
    lengths = []
    for port, count in CHAIN_PLAN:
        total = domains[port]
        lengths += [total // count + (index < total % count) for index in range(count)]
        print(f"scan_shift_sim: {total} scan flops on {port} in {count} chain(s)")
    return lengths


def plant_skip(text, cells):
    # Feed one flop's scan input from the scan input of the flop before it,
    # so that its chain is one flop short.
    by_output = {pins["Q"]: name for name, (master, pins, _) in cells.items()
                 if "SCD" in pins and "Q" in pins}
    candidates = sorted(name for name, (master, pins, _) in cells.items()
                        if "SCD" in pins and pins["SCD"] in by_output)
    if not candidates:
        sys.exit("scan_shift_sim: no flop takes its scan input straight from another flop")
    victim = candidates[len(candidates) // 2]
    skipped = by_output[cells[victim][1]["SCD"]]
    master, pins, (start, end) = cells[victim]
    body = text[start:end]
    source = f".SCD({cells[skipped][1]['SCD']} )"
    new_body, replaced = re.subn(r"\.SCD\([^()]*\)", lambda _: source, body)
    if replaced != 1:
        sys.exit(f"scan_shift_sim: could not rewire the scan input of {victim}")
    print(f"scan_shift_sim: planted fault, {victim} takes the scan input of {skipped}")
    return text[:start] + new_body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--odb", required=True, help="placed or later database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--skip-one", action="store_true",
                        help="rewire one scan input to skip a flop, to see the check fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    odb = Path(args.odb).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not odb.is_file():
        sys.exit(f"scan_shift_sim: {odb} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("scan_shift_sim: PDK_ROOT is not set")

    # netlist of the database
    netlist = out / "ofdr_engine.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        out / "write_netlist.log")

    # cell models from the kit's Liberty
    cell_models = out / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {pdk}/{KIT_LIB}; "
         f"write_verilog -noattr {cell_models}"], out / "cells.log")

    # drop taps and other cells without signal pins
    text, physical = re.subn(r"^\s*sky130_\w+\s+\S+\s*\(\s*\);\n", "", netlist.read_text(), flags=re.M)
    print(f"scan_shift_sim: {physical} cells without signal pins left out")

    # one model serves every clock gate size
    text = re.sub(r"\bsky130_fd_sc_hd__sdlclkp_\d+\b", "sky130_fd_sc_hd__sdlclkp_4", text)
    cells = parse_netlist(text)
    lengths = expected_lengths(cells)
    print("scan_shift_sim: expected chain lengths " + " ".join(str(length) for length in lengths))
    if args.skip_one:
        text = plant_skip(text, cells)
    netlist = out / ("ofdr_engine_skip.v" if args.skip_one else "ofdr_engine_sim.v")
    netlist.write_text(text)

    # every master needs a model
    clock_gates = ROOT / "tests/scan/sdlclkp_model.v"
    macros = sorted((ROOT / "tb/models").glob("*.sv"))
    modelled = set()
    for source in [cell_models, clock_gates, *macros]:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M))
    used = set(re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M))
    missing = sorted(used - modelled)
    if missing:
        sys.exit("scan_shift_sim: no model for " + " ".join(missing))

    # build and run the bench
    build = out / "obj"
    run(["verilator", "--binary", "-j", str(args.jobs), "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-Wno-LATCH", "-Wno-COMBDLY", "--x-initial", "unique", "--Mdir", build,
         "--top-module", "scan_shift_tb", "-o", "scan_shift",
         cell_models, clock_gates, *macros, netlist, ROOT / "tests/scan/scan_shift_tb.sv"],
        out / "verilator.log")
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    command = [build / "scan_shift", f"+seed={args.seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}", *plusargs]
    print("scan_shift_sim: running the bench", flush=True)
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    (out / "bench.log").write_text(result.stdout + result.stderr)
    print(result.stdout + result.stderr, end="")

    passed = len(re.findall(r"^PASS chain", result.stdout, re.M))
    failed = len(re.findall(r"^FAIL chain", result.stdout, re.M))
    if result.returncode != 0 or failed or passed != len(lengths):
        sys.exit(f"scan_shift_sim: FAIL, {passed} of {len(lengths)} chains passed")
    print(f"scan_shift_sim: PASS, all {passed} chains shift at their length")


if __name__ == "__main__":
    main()
