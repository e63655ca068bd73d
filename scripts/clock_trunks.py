# Clock trunk check

import argparse
import json
import os
import re
import sys

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRADE = os.path.join(PROJECT, "flow", "grade", "long_life.tcl")
sys.path.insert(0, os.path.join(PROJECT, "flow", "hooks"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_block  # noqa: E402
from wire_paths import wire_pieces  # noqa: E402

# Cells that pass the clock on (buffers, inverters and clock gates of the
# kit). A net that feeds any of them is a trunk, even if its output is open.
STAGE_CELLS = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s\d+"
                         r"|dlygate4sd\d|dlymetal6s\d+s|dlclkp|sdlclkp)_\d+$")

# A trunk may leave its layers only in the via stack that lands on a pin of
# its own: each piece below the trunk layers must lie within this reach of
# such a pin, in um.
PIN_REACH = 1.0

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_rule(path):
    rule = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::long_life_trunk_(layers|width_factor|spacing_factor) (.*)$", line.strip())
            if match:
                rule[match.group(1)] = match.group(2).strip("{}").split()
    if set(rule) != {"layers", "width_factor", "spacing_factor"}:
        sys.exit(f"clock_trunks: FAIL no complete trunk rule in {path}")
    return rule["layers"], float(rule["width_factor"][0]), float(rule["spacing_factor"][0])


parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"))
parser.add_argument("--guides", action="store_true", help="read the global routing guides, not the wires")
args = parser.parse_args()

trunk_layers, width_factor, spacing_factor = read_rule(GRADE)
with open(args.design) as handle:
    clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
print(f"clock_trunks: clocks {', '.join(clock_ports)}; trunks on {', '.join(trunk_layers)} "
      f"at {width_factor:g}x width and {spacing_factor:g}x spacing")

db, block = read_block("clock_trunks", args.odb, args.def_file, args.lef)
tech = db.getTech()
unit = block.getDbUnitsPerMicron()
trunk_levels = {tech.findLayer(name).getRoutingLevel() for name in trunk_layers}
tile = 0
if args.guides:
    grid = block.getGCellGrid()
    lines = grid.getGridX() if grid is not None else []
    if len(lines) < 2:
        sys.exit("clock_trunks: FAIL no global routing grid in the database")
    tile = lines[1] - lines[0]
top_signal = max(trunk_levels) - 1


def um(value):
    return value / unit


# walk each tree from its port
trunks = {}
leaves = {}
frontier = []
for port in clock_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"clock_trunks: FAIL clock port {port} has no net")
    frontier.append((bterm.getNet(), port))
seen = set()
while frontier:
    following = []
    for net, clock in frontier:
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        stage = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not STAGE_CELLS.match(inst.getMaster().getName()):
                continue
            stage = True
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    following.append((output.getNet(), clock))
        (trunks if stage else leaves)[net.getName()] = (net, clock)
    frontier = following
check("trees", bool(trunks) and bool(leaves), f"{len(trunks)} trunk nets, {len(leaves)} leaf nets")


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        for geometry in iterm.getGeometries():
            boxes.append(geometry[-1] if isinstance(geometry, (list, tuple)) else geometry)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
    return boxes


def near_pin(box, pins):
    # a global routing guide needs only to overlap the pin's tile, a wire or
    # a via must lie wholly within the reach of the pin
    reach = 0 if args.guides else PIN_REACH * unit
    for pin in pins:
        if args.guides:
            if max(box.dx(), box.dy()) <= tile and (box.xMin() <= pin.xMax() and pin.xMin() <= box.xMax()
                    and box.yMin() <= pin.yMax() and pin.yMin() <= box.yMax()):
                return True
        elif (pin.xMin() - reach <= box.xMin() and box.xMax() <= pin.xMax() + reach
                and pin.yMin() - reach <= box.yMin() and box.yMax() <= pin.yMax() + reach):
            return True
    return False


def wire_shapes(net):
    # (kind, layer names, box) for every segment, via and patch of the net
    shapes = []
    if args.guides:
        return [("guide", (guide.getLayer().getName(),), guide.getBox()) for guide in net.getGuides()]
    for shape, point in wire_pieces(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            shapes.append(("via", layers, shape.getBox()))
            for box in via.getBoxes():
                if box.getTechLayer().getType() == "ROUTING":
                    placed = (box.xMin() + point[0], box.yMin() + point[1], box.xMax() + point[0],
                              box.yMax() + point[1])
                    shapes.append(("landing", (box.getTechLayer().getName(),), placed))
        else:
            shapes.append(("wire", (shape.getTechLayer().getName(),), shape.getBox()))
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python interface gives a patch no coordinates. Patches fill
            # minimum area at the vias and segments located above.
            shapes.append(("patch", (layer.getName(),), None))
    return shapes


# trunk nets: wires and widths
faults = []
trunk_shapes = []
print(f"{'trunk net':60s} {'clock':9s} {'rule':12s} layers (length um, narrowest um); pin stacks")
for name in sorted(trunks):
    net, clock = trunks[name]
    rule = net.getNonDefaultRule()
    rule_name = rule.getName() if rule is not None else "default"
    for level in sorted(trunk_levels):
        layer = tech.findRoutingLayer(level)
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        if layer_rule is None or layer_rule.getWidth() < width_factor * layer.getWidth() \
                or layer_rule.getSpacing() < spacing_factor * layer.getSpacing():
            faults.append(f"{name}: rule {rule_name} is not {width_factor:g}x width and "
                          f"{spacing_factor:g}x spacing on {layer.getName()}")
    if (not list(net.getGuides())) if args.guides else net.getWire() is None:
        faults.append(f"{name}: not routed")
        print(f"{name:60s} {clock:9s} {rule_name:12s} not routed")
        continue
    pins = pin_boxes(net)
    lengths = {}
    narrowest = {}
    stacks = 0
    for kind, layers, box in wire_shapes(net):
        if kind == "via":
            levels = [tech.findLayer(layer).getRoutingLevel() for layer in layers]
            if all(level in trunk_levels for level in levels):
                continue
            stacks += 1
            if not near_pin(box, pins):
                faults.append(f"{name}: via {layers[0]}-{layers[1]} at ({um(box.xMin()):.2f}, "
                              f"{um(box.yMin()):.2f}) away from its pins")
            continue
        layer = tech.findLayer(layers[0])
        if kind == "landing" or (kind == "wire" and layer.getRoutingLevel() in trunk_levels):
            if layer.getRoutingLevel() in trunk_levels:
                corners = box if kind == "landing" else (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                trunk_shapes.append((name, layer.getName(), corners))
            if kind == "landing":
                continue
        if kind == "patch":
            continue
        width = min(box.dx(), box.dy())
        if layer.getRoutingLevel() in trunk_levels and kind == "guide":
            lengths.setdefault(layer.getName(), 0)
            continue
        if layer.getRoutingLevel() in trunk_levels:
            lengths[layer.getName()] = lengths.get(layer.getName(), 0) + max(box.dx(), box.dy()) - width
            narrowest[layer.getName()] = min(narrowest.get(layer.getName(), width), width)
            if width < width_factor * layer.getWidth():
                faults.append(f"{name}: {um(width):.3f} um wire on {layer.getName()} at "
                              f"({um(box.xMin()):.2f}, {um(box.yMin()):.2f}), under "
                              f"{width_factor:g} x {um(layer.getWidth()):.3f} um")
            continue
        stacks += 1
        if not near_pin(box, pins):
            faults.append(f"{name}: {kind} on {layer.getName()} at ({um(box.xMin()):.2f}, "
                          f"{um(box.yMin()):.2f}) away from its pins")
    summary = ", ".join(f"{layer} ({um(lengths[layer]):.1f}, {um(narrowest[layer]):.2f})" if layer in narrowest
                        else layer for layer in sorted(lengths))
    print(f"{name:60s} {clock:9s} {rule_name:12s} {summary or 'no trunk wire'}; {stacks}")
    if not lengths:
        faults.append(f"{name}: no wire on {', '.join(trunk_layers)}")

for fault in faults[:50]:
    print(f"clock_trunks: {fault}")
if len(faults) > 50:
    print(f"clock_trunks: ... {len(faults) - 50} more")
check("trunk rule", not faults, f"{len(faults)} faults on {len(trunks)} trunk nets")

# spacing from the supply straps
# The rule's spacing holds against every other shape, and the straps are the
# only shapes on the trunk layers that the trunk pass did not see.
BUCKET = 20.0
straps = {}
for supply in block.getNets():
    if supply.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in supply.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getRoutingLevel() not in trunk_levels:
                continue
            layer = box.getTechLayer()
            reach = spacing_factor * layer.getSpacing()
            for bx in range(int((box.xMin() - reach) / unit / BUCKET), int((box.xMax() + reach) / unit / BUCKET) + 1):
                for by in range(int((box.yMin() - reach) / unit / BUCKET),
                                int((box.yMax() + reach) / unit / BUCKET) + 1):
                    straps.setdefault((layer.getName(), bx, by), []).append((supply.getName(), box))
close = []
for name, layer_name, (x0, y0, x1, y1) in trunk_shapes:
    layer = tech.findLayer(layer_name)
    needed = spacing_factor * layer.getSpacing()
    nearest = None
    for bx in range(int(x0 / unit / BUCKET), int(x1 / unit / BUCKET) + 1):
        for by in range(int(y0 / unit / BUCKET), int(y1 / unit / BUCKET) + 1):
            for supply, strap in straps.get((layer_name, bx, by), []):
                dx = max(0, strap.xMin() - x1, x0 - strap.xMax())
                dy = max(0, strap.yMin() - y1, y0 - strap.yMax())
                gap = (dx * dx + dy * dy) ** 0.5
                if gap < needed and (nearest is None or gap < nearest[0]):
                    nearest = (gap, supply)
    if nearest is not None:
        close.append(f"{name}: {layer_name} at ({um(x0):.2f}, {um(y0):.2f}) lies "
                     f"{um(nearest[0]):.3f} um from {nearest[1]}, under {um(needed):.2f} um")
for fault in sorted(set(close))[:50]:
    print(f"clock_trunks: {fault}")
check("strap spacing", bool(trunk_shapes) and not close,
      f"{len(trunk_shapes)} trunk shapes on {', '.join(trunk_layers)}, {len(close)} closer to a strap than the rule")

# leaf nets: signal layers only
high = []
unrouted = []
for name in sorted(leaves):
    net, clock = leaves[name]
    if (not list(net.getGuides())) if args.guides else net.getWire() is None:
        unrouted.append(name)
        continue
    for kind, layers, box in wire_shapes(net):
        if max(tech.findLayer(layer).getRoutingLevel() for layer in layers) > top_signal:
            high.append(name)
            break
check("leaf layers", not high and not unrouted,
      f"{len(leaves)} leaf nets, {len(high)} above the signal layers, {len(unrouted)} not routed"
      + (f", first {(high + unrouted)[0]}" if high or unrouted else ""))

passed = sum(results)
failed = len(results) - passed
print(f"clock_trunks: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
