#!/usr/bin/env python3
# Long-life grade generator

import json
import math
import os
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUTPUT = Path(__file__).resolve().parent / "long_life.tcl"

# corners of the grade
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}

# grade figures: 5% on-chip variation and 4% end of life
OCV_LATE = 1.05
OCV_EARLY = 0.95
AGING_LATE = 1.04
NET_LATE = 1.05
NET_EARLY = 0.95
DATA_TRANSITION = 1.0
CLOCK_TRANSITION = 0.5

# typical-only macros: 10% band on the model, times aging
TYPICAL_ONLY_LATE = 1.10 * AGING_LATE
TYPICAL_ONLY_EARLY = 0.90

TRUNK_LAYERS = ["met4", "met5"]
TRUNK_WIDTH_FACTOR = 2
TRUNK_SPACING_FACTOR = 2

# cells whose delay tables stand for the logic: gates, adders, muxes, buffers, flops
REPRESENTATIVE_CELLS = [
    "inv_1", "inv_2", "inv_4", "buf_1", "buf_2", "buf_4", "buf_8", "clkbuf_4", "clkbuf_8",
    "nand2_1", "nand2_2", "nand3_1", "nor2_1", "nor2_2", "nor3_1", "and2_1", "and3_1",
    "or2_1", "or3_1", "xor2_1", "xnor2_1", "a21oi_1", "a21o_1", "o21ai_0", "o21a_1",
    "a22oi_1", "a211oi_1", "o211ai_1", "a31oi_1", "mux2_1", "mux2i_1", "mux4_1",
    "maj3_1", "fa_1", "ha_1", "dfxtp_1", "dfrtp_1", "sdfxtp_1", "dlclkp_1",
]

# table points inside the grade's transition limit
MAX_INPUT_SLEW = 1.0
MAX_LOAD_PF = 0.05

TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:!&|*^\']+|[{}();,]|\\')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [t for t in TOKEN.findall(text) if t != "\\"]


def parse_group(toks, pos):
    """Parse statements up to the closing brace; return (list of statements, next pos)."""
    items = []
    while pos < len(toks) and toks[pos] != "}":
        name = toks[pos]
        pos += 1
        if pos < len(toks) and toks[pos] == ":":
            value = toks[pos + 1]
            pos += 2
            while pos < len(toks) and toks[pos] != ";":
                value += " " + toks[pos]
                pos += 1
            items.append((name, value.strip('"'), None))
            pos += 1
            continue
        if pos < len(toks) and toks[pos] == "(":
            depth = 1
            args = []
            pos += 1
            while depth:
                if toks[pos] == "(":
                    depth += 1
                elif toks[pos] == ")":
                    depth -= 1
                    if not depth:
                        break
                if toks[pos] != ",":
                    args.append(toks[pos].strip('"'))
                pos += 1
            pos += 1
            if pos < len(toks) and toks[pos] == "{":
                body, pos = parse_group(toks, pos + 1)
                items.append((name, args, body))
                pos += 1
            else:
                items.append((name, args, None))
                if pos < len(toks) and toks[pos] == ";":
                    pos += 1
            continue
        raise ValueError(f"unexpected Liberty token {name!r} near {' '.join(toks[pos:pos + 8])}")
    return items, pos


def numbers(args):
    found = []
    for arg in args:
        found.extend(float(x) for x in arg.replace(",", " ").split())
    return found


def library_header(text):
    head = text[: text.index("cell (")]
    found = {}
    for key in ("default_max_transition", "time_unit"):
        match = re.search(rf"\b{key}\s*:\s*\"?([0-9.a-z]+)", head)
        if not match:
            raise ValueError(f"{key} missing from the library header")
        found[key] = match.group(1)
    voltage = re.search(r"operating_conditions\s*\([^)]*\)\s*\{[^}]*?voltage\s*:\s*([0-9.]+)", head, re.S)
    temperature = re.search(r"operating_conditions\s*\([^)]*\)\s*\{[^}]*?temperature\s*:\s*(-?[0-9.]+)", head, re.S)
    if not (voltage and temperature):
        raise ValueError("operating conditions missing from the library header")
    found["voltage"] = float(voltage.group(1))
    found["temperature"] = float(temperature.group(1))
    return found


def cell_text(text, name):
    start = text.find(f'cell ("{name}")')
    if start < 0:
        start = text.find(f"cell ({name})")
    if start < 0:
        raise KeyError(name)
    depth = 0
    for pos in range(text.index("{", start), len(text)):
        if text[pos] == "{":
            depth += 1
        elif text[pos] == "}":
            depth -= 1
            if not depth:
                return text[start:pos + 1]
    raise ValueError(f"cell {name} is not closed")


def delay_tables(cell_body):
    """{(pin, related pin, timing type, when, n, table): (index_1, index_2, values)}"""
    tables = {}
    for name, args, body in cell_body:
        if name != "pin" or body is None:
            continue
        pin = args[0]
        seen = {}
        for tname, _, tbody in body:
            if tname != "timing" or tbody is None:
                continue
            attrs = {n: a for n, a, b in tbody if b is None and isinstance(a, str)}
            arc = (attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"), attrs.get("when", ""))
            count = seen.get(arc, 0)
            seen[arc] = count + 1
            for kind, _, kbody in tbody:
                if kind not in ("cell_rise", "cell_fall") or kbody is None:
                    continue
                fields = {n: numbers(a) for n, a, b in kbody if b is None and not isinstance(a, str)}
                if "values" not in fields or "index_1" not in fields:
                    continue
                tables[(pin,) + arc + (count, kind)] = (
                    fields["index_1"], fields.get("index_2", [0.0]), fields["values"])
    return tables


def read_cells(path, names):
    if not path.exists():
        raise SystemExit(f"{path} is missing")
    print(f"reading {path.name}", flush=True)
    text = path.read_text()
    header = library_header(text)
    cells = {}
    for name in names:
        body, _ = parse_group(tokens(cell_text(text, name)), 0)
        cells[name] = delay_tables(body[0][2])
    return header, cells


def interpolate(axis, value):
    """Bracketing index positions and the weight of the upper one."""
    if not axis[0] <= value <= axis[-1]:
        return None
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next(i for i in range(1, len(axis)) if value <= axis[i])
    weight = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return upper - 1, upper, weight


def lookup(table, slew, load):
    index_1, index_2, values = table
    rows = interpolate(index_1, slew)
    columns = interpolate(index_2, load)
    if rows is None or columns is None:
        return None
    (r0, r1, wr), (c0, c1, wc) = rows, columns
    width = len(index_2)
    low = values[r0 * width + c0] * (1 - wc) + values[r0 * width + c1] * wc
    high = values[r1 * width + c0] * (1 - wc) + values[r1 * width + c1] * wc
    return low * (1 - wr) + high * wr


def corner_ratio(other, base):
    """Median of other/base delay at the base table's points, pooled and per cell."""
    pooled = []
    per_cell = {}
    for name, tables in base.items():
        ratios = []
        for key, (index_1, index_2, values) in tables.items():
            if key not in other[name]:
                continue
            for i, slew in enumerate(index_1):
                for j, load in enumerate(index_2):
                    if slew > MAX_INPUT_SLEW or load > MAX_LOAD_PF:
                        continue
                    delay = lookup(other[name][key], slew, load)
                    typical = values[i * len(index_2) + j]
                    if delay is not None and delay > 0 and typical > 0:
                        ratios.append(delay / typical)
        if not ratios:
            raise ValueError(f"no matching delay tables for {name}")
        per_cell[name] = statistics.median(ratios)
        pooled.extend(ratios)
    return statistics.median(pooled), len(pooled), per_cell


def sram_views(macros):
    folder = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lib"
    views = {}
    for macro in macros:
        found = sorted(folder.glob(f"{macro}_*.lib"))
        if len(found) != 1:
            raise SystemExit(f"expected one Liberty view of {macro} in {folder}, found {len(found)}")
        text = found[0].read_text()
        header = library_header(text)
        limits = []
        for match in re.finditer(r"(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text):
            limit = re.search(r"max_transition\s*:\s*([0-9.]+)", match.group(3))
            if limit:
                limits.append((match.group(2), float(limit.group(1))))
        views[macro] = (found[0], header, limits)
        print(f"{macro}: {found[0].name}, {header['voltage']} V, {header['temperature']} C, "
              f"default max transition {header['default_max_transition']} ns", flush=True)
        for pin, limit in limits:
            print(f"  pin {pin}: max_transition {limit} ns", flush=True)
    return views


def round_up(value):
    return math.ceil(value * 1000 - 1e-9) / 1000


def round_down(value):
    return math.floor(value * 1000 + 1e-9) / 1000


def main():
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("PDK_ROOT is not set")
    lib_folder = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    design = json.loads((ROOT / "design.json").read_text())
    macros = design["macros"]

    # read the standard cells at the three corners
    cells = [f"sky130_fd_sc_hd__{name}" for name in REPRESENTATIVE_CELLS]
    headers = {}
    tables = {}
    for role, corner in CORNERS.items():
        path = lib_folder / f"sky130_fd_sc_hd__{corner}.lib"
        headers[role], tables[role] = read_cells(path, cells)
        if headers[role]["time_unit"] != "1ns":
            raise SystemExit(f"{path.name}: time unit {headers[role]['time_unit']}, expected 1ns")

    # measure the slow and fast delay against typical
    slow_ratio, slow_points, slow_cells = corner_ratio(tables["slow"], tables["typical"])
    fast_ratio, fast_points, fast_cells = corner_ratio(tables["fast"], tables["typical"])
    print(f"cells used ({len(cells)}): {' '.join(REPRESENTATIVE_CELLS)}")
    print(f"table points: input slew up to {MAX_INPUT_SLEW} ns, load up to {MAX_LOAD_PF} pF")
    print(f"ss/tt median delay ratio {slow_ratio:.4f} over {slow_points} points "
          f"(cells {min(slow_cells.values()):.3f} to {max(slow_cells.values()):.3f})")
    print(f"ff/tt median delay ratio {fast_ratio:.4f} over {fast_points} points "
          f"(cells {min(fast_cells.values()):.3f} to {max(fast_cells.values()):.3f})")

    # derive the grade
    cell_late = round_up(OCV_LATE * AGING_LATE)
    kit_transition = min(float(h["default_max_transition"]) for h in headers.values())
    data_transition = min(DATA_TRANSITION, kit_transition)
    clock_transition = min(CLOCK_TRANSITION, kit_transition)
    sram_typical_late = round_up(TYPICAL_ONLY_LATE)
    sram_slow_late = round_up(max(slow_ratio * cell_late, TYPICAL_ONLY_LATE))
    sram_fast_early = round_down(min(fast_ratio * OCV_EARLY, TYPICAL_ONLY_EARLY))
    print(f"cell derate late {cell_late} early {OCV_EARLY}, net {NET_LATE} / {NET_EARLY}")
    print(f"max transition {data_transition} ns data, {clock_transition} ns clock "
          f"(kit default {kit_transition} ns)")
    print(f"SRAM derate: slow late {sram_slow_late} early {TYPICAL_ONLY_EARLY}; "
          f"typical late {sram_typical_late} early {TYPICAL_ONLY_EARLY}; "
          f"fast late {sram_typical_late} early {sram_fast_early}")

    views = sram_views(macros)
    for macro, (path, header, _) in views.items():
        if (header["voltage"], header["temperature"]) != (1.8, 25.0):
            raise SystemExit(f"{path.name} is not the typical 1.8 V, 25 C view that the SRAM derate assumes")

    corner_roles = " ".join(f"{name} {role}" for role, name in CORNERS.items())
    lines = [
        "# generated by flow/grade/make_grade.py, do not edit",
        "# Long-life grade",
        "",
        f"# ss/tt median delay ratio {slow_ratio:.4f}, ff/tt {fast_ratio:.4f}, over {len(cells)} kit cells",
        f"# ({' '.join(REPRESENTATIVE_CELLS)})",
        "",
        "# clock trunk rule",
        f"set ::long_life_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}",
        f"set ::long_life_trunk_width_factor {TRUNK_WIDTH_FACTOR}",
        f"set ::long_life_trunk_spacing_factor {TRUNK_SPACING_FACTOR}",
        "",
        "# pick the corner",
        "set long_life_role \"\"",
        "foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {",
        "    if {[info exists ::$name]} {",
        "        set long_life_role [set ::$name]",
        "    } elseif {[info exists ::env($name)]} {",
        "        set long_life_role $::env($name)",
        "    }",
        "    if {$long_life_role ne \"\"} break",
        "}",
        f"set long_life_corners {{{corner_roles}}}",
        "if {[dict exists $long_life_corners $long_life_role]} {",
        "    set long_life_role [dict get $long_life_corners $long_life_role]",
        "}",
        "",
        "# standard cells and nets",
        f"set_timing_derate -cell_delay -late {cell_late}",
        f"set_timing_derate -cell_delay -early {OCV_EARLY}",
        f"set_timing_derate -net_delay -late {NET_LATE}",
        f"set_timing_derate -net_delay -early {NET_EARLY}",
        "",
        "# transition limits",
        f"set_max_transition {data_transition} [current_design]",
        f"set_max_transition -clock_path {clock_transition} [all_clocks]",
        "",
        "# Derate the SRAMs from their typical-only view to the corner. The flow times setup with the",
        "# slow corner's figure and hold with the fast corner's, whichever corner it has loaded.",
        "switch -- $long_life_role {",
        f"    slow {{ set long_life_sram {{{sram_slow_late} {TYPICAL_ONLY_EARLY}}} }}",
        f"    typical {{ set long_life_sram {{{sram_typical_late} {TYPICAL_ONLY_EARLY}}} }}",
        f"    fast {{ set long_life_sram {{{sram_typical_late} {sram_fast_early}}} }}",
        f"    \"\" {{ set long_life_sram {{{sram_slow_late} {sram_fast_early}}} }}",
        "    default { error \"long-life grade: unknown corner or role '$long_life_role'\" }",
        "}",
        "set long_life_macros {}",
        f"foreach master {{{' '.join(macros)}}} {{",
        "    set long_life_macros [concat $long_life_macros [get_cells -hierarchical -filter \"ref_name == $master\"]]",
        "}",
        "if {![llength $long_life_macros]} {",
        "    error \"long-life grade: no SRAM instance found to derate\"",
        "}",
        "set_timing_derate -cell_delay -late [lindex $long_life_sram 0] $long_life_macros",
        "set_timing_derate -cell_delay -early [lindex $long_life_sram 1] $long_life_macros",
        "puts \"long-life grade: [llength $long_life_macros] SRAM instances derated $long_life_sram (corner '$long_life_role')\"",
        "",
    ]
    OUTPUT.write_text("\n".join(lines))
    print(f"wrote {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    sys.exit(main())
