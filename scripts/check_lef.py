#!/usr/bin/env python3
# Hand-off abstract check

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE = 1e-4

# pin plan: interface, port pattern, edge, pin count
PLAN = [
    ("samples", r"smp_.*", "notch", 20),
    ("spectrum stream", r"spec_.*", "south", 35),
    ("core clock and reset", r"core_clk|core_rst_n", "south", 2),
    ("configuration ring", r"ring_.*", "west", 20),
    ("test", r"scan_.*|test_mode", "west", 18),
]
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
STRAP_LAYER = "met5"

# A strap ends at the core edge, which stands this far inside the outline.
STRAP_END_MARGIN = 25.0

KEYWORDS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
    "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
    "LAYER", "RECT", "OBS", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
}


def config_value(name):
    text = (ROOT / "flow" / "config.mk").read_text()
    match = re.search(rf"^export {name} *= *(.+)$", text, re.M)
    if not match:
        sys.exit(f"check_lef: {name} is not set in flow/config.mk")
    return [float(value) for value in match.group(1).split()]


def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword not in KEYWORDS:
            sys.exit(f"check_lef: {path}:{number}: unparsed line '{line}'")
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "rects": [], "antenna": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword.startswith("ANTENNA") and section == "pin":
            layers = words[3:] if len(words) == 4 and words[2] == "LAYER" else None
            if len(words) not in (2, 4) or (len(words) == 4 and layers is None):
                sys.exit(f"check_lef: {path}:{number}: unparsed antenna statement '{line}'")
            try:
                value = float(words[1])
            except ValueError:
                sys.exit(f"check_lef: {path}:{number}: unparsed antenna figure '{line}'")
            pin["antenna"].append((keyword, value, layers[0] if layers else None))
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["rects"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
            else:
                sys.exit(f"check_lef: {path}:{number}: rectangle outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and (words[1] in macro["pins"] or words[1] == macro.get("name")):
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if "name" not in macro or macro["size"] is None:
        sys.exit(f"check_lef: {path} has no macro with a size")
    return macro


def union_edges(rects):
    """Boundary edges of a union of rectangles, as (axis, position, low, high, inside side)."""
    xs = sorted({value for box in rects for value in (box[0], box[2])})
    ys = sorted({value for box in rects for value in (box[1], box[3])})

    def inside(i, j):
        if not (0 <= i < len(xs) - 1 and 0 <= j < len(ys) - 1):
            return False
        cx = (xs[i] + xs[i + 1]) / 2
        cy = (ys[j] + ys[j + 1]) / 2
        return any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in rects)

    pieces = []
    for i in range(len(xs) - 1):
        for j in range(len(ys)):
            below, above = inside(i, j - 1), inside(i, j)
            if below != above:
                pieces.append(("y", ys[j], xs[i], xs[i + 1], "below" if below else "above"))
    for j in range(len(ys) - 1):
        for i in range(len(xs)):
            left, right = inside(i - 1, j), inside(i, j)
            if left != right:
                pieces.append(("x", xs[i], ys[j], ys[j + 1], "left" if left else "right"))

    # merge collinear pieces
    edges = []
    for piece in sorted(pieces):
        last = edges[-1] if edges else None
        if last and last[0] == piece[0] and last[1] == piece[1] and last[4] == piece[4] \
                and abs(last[3] - piece[2]) < TOLERANCE:
            edges[-1] = (last[0], last[1], last[2], piece[3], last[4])
        else:
            edges.append(piece)
    return edges


def edge_name(edge, width, height):
    axis, position, _, _, _ = edge
    if axis == "y" and abs(position) < TOLERANCE:
        return "south"
    if axis == "y" and abs(position - height) < TOLERANCE:
        return "north"
    if axis == "x" and abs(position) < TOLERANCE:
        return "west"
    if axis == "x" and abs(position - width) < TOLERANCE:
        return "east"
    return "notch"


def touched_edges(box, edges, width, height):
    x0, y0, x1, y1 = box
    names = set()
    for edge in edges:
        axis, position, low, high, _ = edge
        if axis == "y" and min(abs(y0 - position), abs(y1 - position)) < TOLERANCE \
                and x0 >= low - TOLERANCE and x1 <= high + TOLERANCE:
            names.add(edge_name(edge, width, height))
        if axis == "x" and min(abs(x0 - position), abs(x1 - position)) < TOLERANCE \
                and y0 >= low - TOLERANCE and y1 <= high + TOLERANCE:
            names.add(edge_name(edge, width, height))
    return names


def outline_width_at(y, outline):
    return max(box[2] for box in outline if box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)


def check(path):
    faults = []
    macro = read_lef(path)
    width, height = macro["size"]
    print(f"check_lef: {path}: macro {macro['name']}, {width:g} x {height:g} um, {len(macro['pins'])} pins")

    # outline from the obstructions
    layers = sorted(macro["obs"])
    if not layers:
        sys.exit("check_lef: no obstruction gives the outline")
    shapes = {layer: sorted(macro["obs"][layer]) for layer in layers}
    outline = shapes[layers[0]]
    for layer in layers[1:]:
        if shapes[layer] != outline:
            faults.append(f"obstruction on {layer} differs from that on {layers[0]}")
    edges = union_edges(outline)
    notch_edges = [edge for edge in edges if edge_name(edge, width, height) == "notch"]
    if len(notch_edges) != 2:
        sys.exit(f"check_lef: the outline has {len(notch_edges)} inner edges, not the notch's two")
    notch_x = next(edge[1] for edge in notch_edges if edge[0] == "x")
    notch_y = next(edge[1] for edge in notch_edges if edge[0] == "y")
    notch_share = ((width - notch_x) / width, (height - notch_y) / height)
    planned = config_value("FLOORPLAN_NOTCH")
    print(f"check_lef: notch {width - notch_x:.2f} x {height - notch_y:.2f} um at the north-east corner, "
          f"{notch_share[0]:.1%} x {notch_share[1]:.1%} of the outline")
    if any(abs(share - plan) > 0.005 for share, plan in zip(notch_share, planned)):
        faults.append(f"notch {notch_share[0]:.3f} x {notch_share[1]:.3f} of the outline, planned {planned}")

    # signal pins on their edges
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    claimed = set()
    for interface, pattern, edge, count in PLAN:
        names = sorted(name for name in signals if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)))
        claimed.update(names)
        misplaced = []
        for name in names:
            rects = signals[name]["rects"]
            if not rects or not any(edge in touched_edges(box, edges, width, height) for _, box in rects):
                misplaced.append(name)
        print(f"check_lef: {interface}: {len(names)} pins, {len(names) - len(misplaced)} on the {edge} edge")
        if len(names) != count:
            faults.append(f"{interface}: {len(names)} pins, planned {count}")
        for name in misplaced:
            where = sorted(set().union(*(touched_edges(box, edges, width, height) for _, box in signals[name]["rects"])))
            faults.append(f"pin {name} is on {' and '.join(where) or 'no edge'}, planned {edge}")
    for name in sorted(set(signals) - claimed):
        faults.append(f"pin {name} belongs to no interface of the plan")

    # supply straps on the chip's pitch
    strap_width, pitch, _ = config_value("PDN_MET5_STRAPS")
    centres = []
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply)
        if pin is None:
            faults.append(f"supply pin {supply} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {supply} has USE {pin['use']}, not {use}")
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            centre = (y0 + y1) / 2
            if layer != STRAP_LAYER or abs(y1 - y0 - strap_width) > TOLERANCE or x1 - x0 < y1 - y0:
                faults.append(f"{supply} shape {x0:g} {y0:g} {x1:g} {y1:g} on {layer} is not a "
                              f"horizontal {strap_width:g} um {STRAP_LAYER} strap")
                continue
            reach = outline_width_at(centre, outline)
            if x0 > STRAP_END_MARGIN or x1 < reach - STRAP_END_MARGIN:
                faults.append(f"{supply} strap at y {centre:.2f} runs {x0:g} to {x1:g}, short of the edges 0 and {reach:g}")
            centres.append((centre, supply))
    centres.sort()
    if len(centres) < 2:
        faults.append(f"{len(centres)} met5 straps")
    else:
        step = pitch / 2
        for (low, low_supply), (high, high_supply) in zip(centres, centres[1:]):
            if abs(high - low - step) > TOLERANCE:
                faults.append(f"straps at y {low:.2f} ({low_supply}) and {high:.2f} ({high_supply}) are "
                              f"{high - low:.2f} um apart, not {step:g}")
            elif low_supply == high_supply:
                faults.append(f"straps at y {low:.2f} and {high:.2f} are both {low_supply}")
        for supply in SUPPLIES:
            first = next((centre for centre, name in centres if name == supply), None)
            count = sum(name == supply for _, name in centres)
            if first is not None:
                print(f"check_lef: {supply}: {count} straps {strap_width:g} um wide at y = {first:.2f} + {pitch:g} k um")

    faults += antenna_faults(signals)

    for fault in faults:
        print(f"check_lef: FAIL {fault}")
    print(f"check_lef: {'FAIL' if faults else 'PASS'} {path} ({len(faults)} faults)")
    return not faults


def antenna_faults(signals):
    """Every signal pin carries its net's antenna figures: metal, side and cut
    area by layer, gate area on an input and the driver's diffusion on an output."""
    faults = []
    counts = {"INPUT": 0, "OUTPUT": 0}
    for name, pin in sorted(signals.items()):
        figures = pin["antenna"]
        kinds = {keyword for keyword, _, _ in figures}
        for keyword, value, layer in figures:
            if value <= 0:
                faults.append(f"pin {name} has {keyword} {value:g}{' on ' + layer if layer else ''}")
            if keyword.startswith("ANTENNAPARTIAL") and layer is None:
                faults.append(f"pin {name} has {keyword} without a LAYER")
        for keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA"):
            if keyword not in kinds:
                faults.append(f"pin {name} has no {keyword}")
        metal = {layer for keyword, _, layer in figures if keyword == "ANTENNAPARTIALMETALAREA"}
        side = {layer for keyword, _, layer in figures if keyword == "ANTENNAPARTIALMETALSIDEAREA"}
        if metal != side:
            faults.append(f"pin {name} has metal area on {sorted(metal)} but side area on {sorted(side)}")
        needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(pin["direction"])
        if needed is None:
            faults.append(f"pin {name} has direction {pin['direction']}, neither INPUT nor OUTPUT")
        elif needed not in kinds:
            faults.append(f"{pin['direction'].lower()} pin {name} has no {needed}")
        else:
            counts[pin["direction"]] += 1
    print(f"check_lef: antenna figures: {counts['INPUT']} inputs with gate area, "
          f"{counts['OUTPUT']} outputs with diffusion area, of {len(signals)} signal pins")
    return faults


def plant(source, target):
    """Copy the abstract with spec_valid moved to the west edge, one VPWR strap 1 um off the pitch and
    spec_ready's antenna figures removed."""
    text = Path(source).read_text()
    pin = re.search(r"(PIN spec_valid\n.*?RECT +)([-0-9. ]+)( ;.*?END spec_valid)", text, re.S)
    strap = re.search(r"(PIN VPWR\n.*?RECT +)([-0-9. ]+)( ;)", text, re.S)
    if not pin or not strap:
        sys.exit(f"check_lef: {source} has no spec_valid or VPWR rectangle to move")
    x0, y0, x1, y1 = (float(value) for value in pin.group(2).split())
    moved = f"0 {x0:g} {y1 - y0:g} {x1:g}"
    text = text[:pin.start(2)] + moved + text[pin.end(2):]
    strap = re.search(r"(PIN VPWR\n.*?RECT +)([-0-9. ]+)( ;)", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in strap.group(2).split())
    shifted = f"{x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g}"
    text = text[:strap.start(2)] + shifted + text[strap.end(2):]
    block = re.search(r"PIN spec_ready\n.*?END spec_ready\n", text, re.S)
    stripped = re.sub(r"^ *ANTENNA[^\n]*\n", "", block.group(0), flags=re.M) if block else None
    if not block or stripped == block.group(0):
        sys.exit(f"check_lef: {source} has no antenna figures on spec_ready to remove")
    text = text[:block.start()] + stripped + text[block.end():]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"check_lef: wrote {target} with spec_valid on the west edge, a VPWR strap 1 um off the pitch "
          f"and no antenna figures on spec_ready")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--plant", metavar="BAD_LEF", help="write a copy with three planted faults and stop")
    args = parser.parse_args()
    if args.plant:
        plant(args.lef, args.plant)
        return
    sys.exit(0 if check(args.lef) else 1)


main()
