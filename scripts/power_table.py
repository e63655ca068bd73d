#!/usr/bin/env python3
# Sign-off power by class and by unit

import argparse
import json
import math
import os
import re
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Liberty internal-power tables hold negative entries, so a cell can show a
# slightly negative internal or total power. Anything below this is a fault.
NEGATIVE_FLOOR_W = -1e-9

# the sign-off total against the file's, after the SRAM additions
TOTAL_TOLERANCE = 0.005

CLASSES = ["SRAM macros", "clock tree", "clock gates", "flip-flops", "hold delay cells", "logic"]
PHYSICAL = "physical cells"

# Units in order of the table. Each rule is a list of hierarchy prefixes, and
# the longest prefix over all rules wins.
UNITS = [
    ("lanes", ["u_engine_core/u_lane_array/g_lane["]),
    ("gauge FFT store and butterfly", ["u_gauge_unit/u_fft/"]),
    ("gauge control and window-table registers", ["u_gauge_unit/"]),
    ("chirp generator", ["u_engine_core/u_chirp_gen/"]),
    ("post-chirp", ["u_engine_core/u_postchirp/"]),
    ("configuration registers", ["u_config_regs/"]),
    ("ingress (sample clock)", ["u_ingress/"]),
    ("sweep buffer", ["u_engine_core/u_sweep_buffer/"]),
    ("chirp table capture", ["u_engine_core/u_chirp_table/"]),
    ("pre-chirp", ["u_engine_core/u_prechirp/"]),
    ("control, ring crossing, range buffer, ring node",
     ["u_engine_core/u_ctrl/", "u_config_cdc/", "u_engine_core/u_range_buffer/", "u_ring_node/"]),
    ("reset synchronizers", ["u_core_reset/", "u_smp_reset/", "u_ring_reset/"]),
    ("lane array top", ["u_engine_core/u_lane_array/"]),
    ("engine core top", ["u_engine_core/"]),
]
BLOCK_TOP = "block top (ports, repair and hold buffers)"
FREE_TREE = "clock tree of the free-running clocks"

CELL_BASE = re.compile(r"^sky130_fd_sc_\w+?__(\w+?)(_\d+)?$")
SEQUENTIAL = re.compile(r"^(s?e?df|edf)[a-z]*$|^dl[xr][a-z]*$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
PHYSICAL_CELL = re.compile(r"^(fill|decap|diode|tap|fakediode)")
HOLD_CELL = re.compile(r"^hold\d+$")

# CTS names a subtree after the net it drives, so a subtree under a gate
# carries the gate's hierarchical net in its own top-level name
# (clkbuf_leaf_3_u_engine_core/u_lane_array/g_lane[0].u_lane/gated_clk).
CLOCK_TREE = re.compile(r"^(clkbuf|clkinv|delaybuf)_")
SUBTREE_NET = re.compile(r"^(?:clkbuf|clkinv|delaybuf)_[^/]*?_(u_.*)$")


def fail(message):
    print(f"power table: FAIL {message}")
    sys.exit(1)


def cell_base(cell):
    match = CELL_BASE.match(cell)
    return match.group(1) if match else cell


def classify(instance, cell):
    base = cell_base(cell)
    if PHYSICAL_CELL.match(base):
        return PHYSICAL
    if "sky130_sram" in cell:
        return "SRAM macros"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if SEQUENTIAL.match(base):
        return "flip-flops"
    if HOLD_CELL.match(instance.rsplit("/", 1)[-1]):
        return "hold delay cells"
    return "logic"


def unit_of(instance, kind):
    if kind == PHYSICAL:
        return PHYSICAL
    path = instance
    if kind == "clock tree":
        net = SUBTREE_NET.match(instance)
        if not net:
            return FREE_TREE
        path = net.group(1)
    if "/" not in path:
        return BLOCK_TOP
    best, length = None, 0
    for name, prefixes in UNITS:
        for prefix in prefixes:
            if path.startswith(prefix) and len(prefix) > length:
                best, length = name, len(prefix)
    return best


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance power file at {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header == [""]:
            fail(f"{path} is empty")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                fail(f"{path}:{number} does not parse: {line.rstrip()!r}")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} has a figure that is not a number: {line.rstrip()!r}")
            if not all(math.isfinite(figure) for figure in figures):
                fail(f"{path}:{number} has a figure that is not finite: {line.rstrip()!r}")
            internal, switching, leakage, total = figures
            if switching < 0 or leakage < 0 or internal < NEGATIVE_FLOOR_W or total < NEGATIVE_FLOOR_W:
                fail(f"{path}:{number} has a negative figure: {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of its parts: {line.rstrip()!r}")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_macro_additions(path):
    if tomllib is None:
        fail("this python has no tomllib (3.11 or later is needed) to read the limits")
    if not os.path.isfile(path):
        fail(f"no limits file at {path}")
    with open(path, "rb") as limits:
        power = tomllib.load(limits).get("power", {})
    return {cell: float(value) for cell, value in power.get("macro_mw", {}).items()}


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(text)) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        texts = [str(cells[0]).ljust(widths[0])]
        texts += [str(text).rjust(width) for text, width in zip(cells[1:], widths[1:])]
        return "  ".join(texts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("instances")
parser.add_argument("--report", help="sign-off report.json beside the power folder")
parser.add_argument("--limits", help="limits file that states the SRAM additions (default: signoff/NAME.limits.toml)")
parser.add_argument("--output", help="also write the tables to this file")
args = parser.parse_args()

# read the per-instance power
print(f"power table: reading {args.instances}")
rows = read_instances(args.instances)
print(f"power table: {len(rows)} instances")

# sort every instance into a class and a unit
power = {}
count = {}
unknown = []
lanes = set()
for instance, cell, internal, switching, leakage, total in rows:
    kind = classify(instance, cell)
    unit = unit_of(instance, kind)
    if unit is None:
        unknown.append(f"{instance} ({cell})")
        continue
    lane = re.match(r"u_engine_core/u_lane_array/g_lane\[(\d+)\]", instance)
    if lane:
        lanes.add(lane.group(1))
    for key in [kind, (unit, kind)]:
        power[key] = power.get(key, 0.0) + total
        count[key] = count.get(key, 0) + 1
if unknown:
    for name in unknown[:50]:
        print(f"power table: no unit for {name}")
    fail(f"{len(unknown)} of {len(rows)} instances match no unit rule")
print(f"power table: {len(lanes)} lanes, every instance matched a unit")

# collect held flip-flops and clock sinks
held = {}
for instance, cell, internal, switching, leakage, total in rows:
    kind = classify(instance, cell)
    if kind == "flip-flops" and switching == 0:
        unit = unit_of(instance, kind)
        held.setdefault(unit, []).append(internal)
sinks = count.get("flip-flops", 0) + count.get("clock gates", 0) + count.get("SRAM macros", 0)
tree = power.get("clock tree", 0.0)
file_total = sum(row[5] for row in rows)

# check the sum against sign-off's total
if args.report:
    print(f"power table: reading {args.report}")
    if not os.path.isfile(args.report):
        fail(f"no sign-off report at {args.report}")
    try:
        with open(args.report) as report_file:
            report = json.load(report_file)
        figures = report["figures"]
        report_name = report["name"]
        float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{args.report} gives no power_mw figure ({error})")
    limits = args.limits or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                                         f"{report_name}.limits.toml")
    additions = read_macro_additions(limits)
    added = 0.0
    for instance, cell, *_ in rows:
        if classify(instance, cell) == "SRAM macros":
            added += additions.get(cell, 0.0)
    print(f"power table: {os.path.relpath(limits)} adds {added:.3f} mW over {count.get('SRAM macros', 0)} SRAMs")
    expected = figures["power_mw"] - added
    difference = file_total * 1e3 / expected - 1 if expected > 0 else math.inf
    print(f"power table: sign-off power_mw {figures['power_mw']:.3f} less the additions is {expected:.3f} mW;"
          f" the file sums to {mw(file_total)} mW ({difference * 100:+.3f}%)")
    if abs(difference) > TOTAL_TOLERANCE:
        fail(f"the file's total differs from sign-off's by {difference * 100:+.2f}% (at most {TOTAL_TOLERANCE * 100:g}%)")

    # Sign-off groups cells by the clock network, this table by name, so a
    # repair buffer on a clock trunk counts as logic here.
    groups = [("clock_power_mw", ["clock tree", "clock gates"]), ("sequential_power_mw", ["flip-flops"]),
              ("combinational_power_mw", ["logic", "hold delay cells", PHYSICAL]), ("macro_power_mw", ["SRAM macros"])]
    for name, kinds in groups:
        if name not in figures:
            continue
        ours = sum(power.get(kind, 0.0) for kind in kinds) * 1e3
        if name == "macro_power_mw":
            ours += added
        print(f"power table: sign-off {name} {figures[name]:.3f}, by name {ours:.3f} ({' + '.join(kinds)},"
              f" {ours - figures[name]:+.3f})")

# class table
class_rows = [[kind, f"{count.get(kind, 0):,}", mw(power.get(kind, 0.0))] for kind in CLASSES]
class_rows.append([PHYSICAL + " (fill, tap, diode, decap)", f"{count.get(PHYSICAL, 0):,}", mw(power.get(PHYSICAL, 0.0))])
class_rows.append(["total", f"{len(rows):,}", mw(file_total)])
tables = ["Power by class", simple_table(["class", "instances", "mW"], class_rows)]

# unit table
unit_names = [name for name, prefixes in UNITS] + [BLOCK_TOP, FREE_TREE, PHYSICAL]
columns = ["flip-flops", "clock gates", "clock tree", "logic", "hold delay cells", "SRAM macros"]
unit_rows = []
for name in unit_names:
    total = sum(power.get((name, kind), 0.0) for kind in CLASSES + [PHYSICAL])
    label = f"lanes ({len(lanes)})" if name == "lanes" else name
    unit_rows.append([label, f"{count.get((name, 'flip-flops'), 0):,}"]
                     + [mw(power.get((name, kind), 0.0)) for kind in columns] + [mw(total)])
unit_rows.append(["total", f"{count.get('flip-flops', 0):,}"] + [mw(power.get(kind, 0.0)) for kind in columns]
                 + [mw(file_total)])
tables += ["", "Power by unit (mW)",
           simple_table(["unit", "flip-flops", "flip-flops", "clock gates", "clock tree", "logic", "hold",
                         "SRAMs", "total"], unit_rows)]

# clock sinks table
sink_rows = []
for name in unit_names:
    flops = count.get((name, "flip-flops"), 0)
    if not flops:
        continue
    still = held.get(name, [])
    label = f"lanes ({len(lanes)})" if name == "lanes" else name
    sink_rows.append([label, f"{flops:,}", f"{power[(name, 'flip-flops')] / flops * 1e6:.2f}", f"{len(still):,}",
                      f"{sum(still) / len(still) * 1e6:.2f}" if still else "-"])
sink_rows.append(["total", f"{count.get('flip-flops', 0):,}",
                  f"{power.get('flip-flops', 0.0) / max(count.get('flip-flops', 0), 1) * 1e6:.2f}",
                  f"{sum(len(still) for still in held.values()):,}", "-"])
tables += ["", "Flip-flop power by unit (uW per flip-flop; held: output never toggled, internal power only)",
           simple_table(["unit", "flip-flops", "mean", "held", "mean held"], sink_rows),
           "", f"Clock tree: {mw(tree)} mW over {sinks:,} clock sinks ({count.get('flip-flops', 0):,} flip-flops,"
           f" {count.get('clock gates', 0)} clock gates, {count.get('SRAM macros', 0)} SRAM clock pins),"
           f" {tree / sinks * 1e6 if sinks else 0:.2f} uW per sink"]

# print and keep the tables
text = "\n".join(tables) + "\n"
print()
print(text, end="")
if args.output:
    with open(args.output, "w") as output:
        output.write(text)
    print(f"power table: written to {args.output}")
print(f"power table: PASS {len(rows)} instances, {mw(file_total)} mW")
