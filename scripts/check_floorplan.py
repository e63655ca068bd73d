# Floorplan check

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import polygon_area, read_block, simplify  # noqa: E402

# targets from the specification's floorplan
ASPECT = 1.5
NOTCH = (0.40, 0.35)
RELEASED_DIE = (3173.10, 2115.40)
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.05
CORE_MARGIN = 20.0
MACRO_SPACING = 60.0
SIGNAL_LAYERS = ("met1", "met4")
MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 4, "sky130_sram_1kbyte_1rw1r_32x256_8": 5}
PIN_SIDES = {"smp_": "notch", "spec_": "south", "core_": "south", "ring_": "west",
             "test_": "west", "scan_": "west"}
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# flow settings that these targets bind
SETTINGS = ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "FLOORPLAN_NOTCH", "FLOORPLAN_CORE_MARGIN",
            "FLOORPLAN_CHANNEL", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    if path:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0].strip()
                if not line:
                    continue
                match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
                if not match:
                    sys.exit(f"check_floorplan: {path}:{number}: cannot read '{line}'")
                settings[match.group(1)] = match.group(2).strip()
    for name in SETTINGS:
        if name not in settings and os.environ.get(name):
            settings[name] = os.environ[name]
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings missing: {' '.join(missing)}")
    return settings


def inside(points, x, y):
    hit = False
    for i in range(len(points)):
        (x0, y0), (x1, y1) = points[i - 1], points[i]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            hit = not hit
    return hit


def edges(points):
    return [(points[i - 1], points[i]) for i in range(len(points))]


def distance_to_edges(points, x, y):
    best = None
    for (x0, y0), (x1, y1) in edges(points):
        if x0 == x1:
            low, high = sorted((y0, y1))
            d = abs(x - x0) + max(0.0, low - y, y - high)
        else:
            low, high = sorted((x0, x1))
            d = abs(y - y0) + max(0.0, low - x, x - high)
        best = d if best is None else min(best, d)
    return best


parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--settings")
args = parser.parse_args()
args.odb = args.odb or os.environ.get("CHECK_ODB")
settings = read_settings(args.settings)

db, block = read_block("check_floorplan", args.odb, args.def_file, args.lef)
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


# flow settings against the targets
check("setting utilization", abs(float(settings["FLOORPLAN_UTILIZATION"]) - UTILIZATION) < 1e-6,
      f"FLOORPLAN_UTILIZATION {settings['FLOORPLAN_UTILIZATION']}, target {UTILIZATION}")
check("setting aspect", abs(float(settings["FLOORPLAN_ASPECT"]) - ASPECT) < 1e-6,
      f"FLOORPLAN_ASPECT {settings['FLOORPLAN_ASPECT']}, target {ASPECT}")
notch_setting = tuple(float(v) for v in settings["FLOORPLAN_NOTCH"].split())
check("setting notch", notch_setting == NOTCH, f"FLOORPLAN_NOTCH {notch_setting}, target {NOTCH}")
check("setting core margin", float(settings["FLOORPLAN_CORE_MARGIN"]) >= CORE_MARGIN,
      f"FLOORPLAN_CORE_MARGIN {settings['FLOORPLAN_CORE_MARGIN']}, at least {CORE_MARGIN}")
check("setting channel", float(settings["FLOORPLAN_CHANNEL"]) >= MACRO_SPACING,
      f"FLOORPLAN_CHANNEL {settings['FLOORPLAN_CHANNEL']}, at least {MACRO_SPACING}")
layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
check("setting signal layers", layers == SIGNAL_LAYERS,
      f"MIN/MAX_ROUTING_LAYER {layers[0]} to {layers[1]}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
halo_x, halo_y = (float(v) for v in settings["MACRO_PLACE_HALO"].split())

# outline: a 1.5:1 box with the north-east corner notched out
die = simplify([(um(p.x()), um(p.y())) for p in block.getDieAreaPolygon().getPoints()])
core = simplify([(um(p.x()), um(p.y())) for p in block.getCoreAreaPolygon().getPoints()])
die_x0, die_y0, die_x1, die_y1 = box_um(block.getDieArea())
width, height = die_x1 - die_x0, die_y1 - die_y0
check("outline aspect", abs(width / height - ASPECT) <= 0.01,
      f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
check("released outline", abs(width - RELEASED_DIE[0]) < 0.01 and abs(height - RELEASED_DIE[1]) < 0.01,
      f"{width:.2f} x {height:.2f} um, released {RELEASED_DIE[0]:.2f} x {RELEASED_DIE[1]:.2f} um")
notch_x = notch_y = None
if len(die) == 6:
    corners = [p for p in die if die_x0 < p[0] < die_x1 and die_y0 < p[1] < die_y1]
    if len(corners) == 1:
        notch_x, notch_y = corners[0]
notch_ok = (notch_x is not None and not inside(die, (notch_x + die_x1) / 2, (notch_y + die_y1) / 2)
            and abs((die_x1 - notch_x) / width - NOTCH[0]) <= 0.01
            and abs((die_y1 - notch_y) / height - NOTCH[1]) <= 0.01)
check("outline notch", notch_ok,
      f"inner corner at ({notch_x}, {notch_y})" if notch_x is not None
      else f"die polygon has {len(die)} vertices, no single inner corner")
if notch_x is None:
    notch_x, notch_y = die_x1, die_y1
margin = min(distance_to_edges(die, x, y) for x, y in core)
core_inside = all(inside(die, x + (0.01 if x < notch_x else -0.01), y + (0.01 if y < notch_y else -0.01))
                  for x, y in core)
check("core margin", core_inside and margin >= CORE_MARGIN - 0.5,
      f"core corners at least {margin:.2f} um from the die edge")

# cells and utilization
core_area = polygon_area(core)
macros = []
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros.append(inst)
    elif master.getName() != TAP_MASTER and not master.isFiller():
        cell_area += area
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
utilization = (cell_area + macro_area) / core_area
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {core_area:.0f} um2), target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")

# macros: count, legal, flush, apart, halos, pins toward the logic
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
check("macro count", counts == MACROS, f"{counts}")
boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}
for inst in macros:
    name = inst.getName()
    x0, y0, x1, y1 = boxes[name]
    placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    legal = all(inside(core, x, y) or distance_to_edges(core, x, y) < 0.01
                for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)))
    on_grid = inst.getLocation()[0] % 5 == 0 and inst.getLocation()[1] % 5 == 0
    check(f"macro {name} placed", placed and legal and on_grid,
          f"{inst.getOrient()} at ({x0:.3f}, {y0:.3f}), status {inst.getPlacementStatus()}"
          + ("" if legal else ", outside the core") + ("" if on_grid else ", off the 5 nm grid"))

    # flush: one side within the halo of a core edge, so no row fits beside it
    sides = {"west": distance_to_edges(core, x0, (y0 + y1) / 2),
             "east": distance_to_edges(core, x1, (y0 + y1) / 2),
             "south": distance_to_edges(core, (x0 + x1) / 2, y0),
             "north": distance_to_edges(core, (x0 + x1) / 2, y1)}
    flush = [side for side, d in sides.items() if d <= min(halo_x, halo_y)]
    check(f"macro {name} flush", bool(flush),
          f"flush on {', '.join(flush)}" if flush else
          f"nearest core edge {min(sides.values()):.2f} um away")

    # Port-0 read data pins, and port-0 address and control pins, face the
    # logic: open core beyond the edge that holds most of them, not the flush
    # edge. Pins on a flush edge are reached only through the core margin,
    # where no buffer or antenna diode can stand.
    for label, prefixes in (("read pins", ("dout0",)), ("address pins", ("addr0", "csb0", "web0"))):
        pins = []
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith(prefixes):
                box = iterm.getBBox()
                px, py = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
                side = min((("west", px - x0), ("east", x1 - px), ("south", py - y0), ("north", y1 - py)),
                           key=lambda item: item[1])[0]
                pins.append((side, px, py))
        if not pins:
            check(f"macro {name} {label} face the logic", False, f"no {' or '.join(prefixes)} pins found")
            continue
        sides = [pin[0] for pin in pins]
        side = max(sorted(set(sides)), key=sides.count)
        on_side = [pin for pin in pins if pin[0] == side]
        px = sum(pin[1] for pin in on_side) / len(on_side)
        py = sum(pin[2] for pin in on_side) / len(on_side)
        step = 30.0
        probe = {"west": (x0 - step, py), "east": (x1 + step, py),
                 "south": (px, y0 - step), "north": (px, y1 + step)}[side]
        open_core = inside(core, *probe) and not any(
            b[0] <= probe[0] <= b[2] and b[1] <= probe[1] <= b[3] for b in boxes.values())
        check(f"macro {name} {label} face the logic", open_core and side not in flush,
              f"{len(on_side)} of {len(pins)} on the {side} side, "
              + ("open core beyond them" if open_core else "no open core beyond them")
              + (", which is the flush side" if side in flush else ""))

# spacing between macros
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = boxes[first.getName()], boxes[second.getName()]
        dx = max(b[0] - a[2], a[0] - b[2], 0.0)
        dy = max(b[1] - a[3], a[1] - b[3], 0.0)
        spacing = max(dx, dy)
        if spacing < 2 * MACRO_SPACING:
            check(f"spacing {first.getName()} to {second.getName()}", spacing >= MACRO_SPACING - 0.01,
                  f"{spacing:.2f} um, at least {MACRO_SPACING}")

# halos: no row inside a macro's halo, so nothing can be legalized there
row_hits = 0
for row in block.getRows():
    rx0, ry0, rx1, ry1 = box_um(row.getBBox())
    for x0, y0, x1, y1 in boxes.values():
        if rx0 < x1 + halo_x - 0.01 and rx1 > x0 - halo_x + 0.01 and ry0 < y1 + halo_y - 0.01 \
                and ry1 > y0 - halo_y + 0.01:
            row_hits += 1
check("halo rows", row_hits == 0, f"{row_hits} rows inside a macro halo of {halo_x} x {halo_y} um")

# keep-outs: a soft blockage over each channel between neighbouring macros
soft = [box_um(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = boxes[first.getName()], boxes[second.getName()]
        overlap_x = (max(a[0], b[0]), min(a[2], b[2]))
        overlap_y = (max(a[1], b[1]), min(a[3], b[3]))
        if overlap_x[1] > overlap_x[0] and 0 < overlap_y[0] - overlap_y[1] <= 2 * MACRO_SPACING:
            middle = ((overlap_x[0] + overlap_x[1]) / 2, (overlap_y[0] + overlap_y[1]) / 2)
        elif overlap_y[1] > overlap_y[0] and 0 < overlap_x[0] - overlap_x[1] <= 2 * MACRO_SPACING:
            middle = ((overlap_x[0] + overlap_x[1]) / 2, (overlap_y[0] + overlap_y[1]) / 2)
        else:
            continue
        covered = any(s[0] <= middle[0] <= s[2] and s[1] <= middle[1] <= s[3] for s in soft)
        check(f"keep-out between {first.getName()} and {second.getName()}", covered,
              "soft blockage over the channel" if covered else "channel open to placement")

# pins: each port on its side of the outline
edge_names = {}
for (x0, y0), (x1, y1) in edges(die):
    if y0 == y1 == die_y0:
        label = "south"
    elif x0 == x1 == die_x0:
        label = "west"
    elif y0 == y1 == die_y1:
        label = "north"
    elif x0 == x1 == die_x1:
        label = "east"
    else:
        label = "notch"
    edge_names[((x0, y0), (x1, y1))] = label
pin_faults = []
pin_layers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    want = next((side for prefix, side in PIN_SIDES.items() if name.startswith(prefix)), None)
    bpins = list(bterm.getBPins())
    if want is None or not bpins:
        pin_faults.append(f"{name}: " + ("no side for its prefix" if want is None else "not placed"))
        continue
    for bpin in bpins:
        for box in bpin.getBoxes():
            pin_layers.add(box.getTechLayer().getName())
            x0, y0, x1, y1 = box_um(box)
            found = None
            for ((ex0, ey0), (ex1, ey1)), label in edge_names.items():
                if ex0 == ex1 and (abs(x0 - ex0) < 0.01 or abs(x1 - ex0) < 0.01) \
                        and min(ey0, ey1) <= y0 <= max(ey0, ey1):
                    found = label
                if ey0 == ey1 and (abs(y0 - ey0) < 0.01 or abs(y1 - ey0) < 0.01) \
                        and min(ex0, ex1) <= x0 <= max(ex0, ex1):
                    found = label
            if found != want:
                pin_faults.append(f"{name} on {found or 'no edge'}, wants {want}")
check("pin sides", not pin_faults, f"{len(pin_faults)} misplaced"
      + (f": {'; '.join(pin_faults[:5])}" if pin_faults else ", every port on its side"))

# signal layers: pins and any signal wiring within met1 to met4
tech = db.getTech()
top_level = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
high_pins = sorted(layer for layer in pin_layers if tech.findLayer(layer).getRoutingLevel() > top_level)
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
        continue
    shapes = odb.dbWireShapeItr()
    shapes.begin(net.getWire())
    shape = odb.dbShape()
    while shapes.next(shape):
        if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top_level:
            high_wires += 1
check("signal layers", not high_pins and high_wires == 0,
      f"pins on {', '.join(sorted(pin_layers))}, {high_wires} signal wires above {SIGNAL_LAYERS[1]}")

# supplies: every supply pin on VPWR or VGND, block pins on met5
floating = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            want = "VPWR" if iterm.getSigType() == "POWER" else "VGND"
            if net is None or net.getName() != want:
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supply pins", not floating, f"{len(floating)} supply pins off VPWR/VGND"
      + (f", first {floating[0]}" if floating else ""))
for name in ("VPWR", "VGND"):
    net = block.findNet(name)
    layers_found = set()
    if net is not None:
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers_found.add(box.getTechLayer().getName())
        wires = sum(len(list(swire.getWires())) for swire in net.getSWires())
    else:
        wires = 0
    check(f"supply {name}", net is not None and "met5" in layers_found and wires > 0,
          f"block pins on {', '.join(sorted(layers_found)) or 'nothing'}, {wires} grid shapes")

passed = sum(results)
failed = len(results) - passed
print(f"floorplan check: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
