# Hand-off abstract and netlists

import os
import re

import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hooks"))
from wire_paths import wire_pieces  # noqa: E402

out = os.environ["HANDOFF_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.environ["FINAL_ODB"])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


# rectangles of a rectilinear outline, in slabs between its corner heights
def slabs(points):
    rects = []
    heights = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        rects += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return rects


# abstract with every used layer blocked over the block
lef = f"{out}/ofdr_engine.lef"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {lef}")

# Cut the notch out of the obstructions. The abstract blocks the whole
# bounding box, which would keep the chip's routing out of the notch.
outline = [(p.x() / scale, p.y() / scale) for p in block.getDieAreaPolygon().getPoints()]
if outline[0] == outline[-1]:
    outline.pop()
die = block.getDieArea()
die_box = [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]
pieces = [f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in slabs(outline)]


# The obstruction over the whole block can reach past the die (by 0.22 um
# on the west edge in run 9), so any rectangle that covers the die is taken
# for it.
def cut(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    if x0 > die_box[0] or y0 > die_box[1] or x1 < die_box[2] or y1 < die_box[3]:
        return match.group(0)
    return "\n".join(match.group(1) + piece for piece in pieces)


with open(lef) as file:
    text = file.read()
text, count = re.subn(r"^( *)RECT +([-0-9.e]+ +[-0-9.e]+ +[-0-9.e]+ +[-0-9.e]+) *;$",
                      lambda match: cut(match), text, flags=re.M)
if pieces[0] not in text:
    raise SystemExit(f"handoff: no whole-block obstruction found in {lef}")
count = text.count(pieces[0])
print(f"handoff: {count} layer obstructions cut to the outline of {len(outline)} corners ({len(pieces)} rectangles)")


# Antenna figures of each signal pin, in LEF 5.8 terms, for the chip's router.
# Gate and diffusion areas are summed from the antenna figures of the cell pins
# on the pin's net, as the kit's cell LEF gives them in the database. Metal and
# cut areas are the block's own wires, vias and pin shapes on that net, merged
# on each layer; side area is the merged outline's perimeter times the layer's
# thickness in the technology LEF.
def thicknesses(path):
    found = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["THICKNESS"] and layer:
            found[layer] = float(words[1])
    if not found:
        raise SystemExit(f"handoff: no layer THICKNESS in {path}")
    return found


def merged(rects):
    """Area and perimeter of a union of rectangles, on a grid of their edges."""
    xs = numpy.unique([value for rect in rects for value in (rect[0], rect[2])])
    ys = numpy.unique([value for rect in rects for value in (rect[1], rect[3])])
    # cell (i, j) of the padded grid spans xs[i - 1]..xs[i] and ys[j - 1]..ys[j]
    inside = numpy.zeros((len(xs) + 1, len(ys) + 1), dtype=bool)
    for x0, y0, x1, y1 in rects:
        inside[numpy.searchsorted(xs, x0) + 1:numpy.searchsorted(xs, x1) + 1,
               numpy.searchsorted(ys, y0) + 1:numpy.searchsorted(ys, y1) + 1] = True
    dx, dy = numpy.diff(xs).astype(float), numpy.diff(ys).astype(float)
    area = (inside[1:-1, 1:-1] * numpy.outer(dx, dy)).sum()
    upright = ((inside[1:, 1:-1] != inside[:-1, 1:-1]) * dy[None, :]).sum()
    across = ((inside[1:-1, 1:] != inside[1:-1, :-1]) * dx[:, None]).sum()
    return float(area), float(upright + across)


def net_shapes(net, bterm):
    """Rectangles of the net's wires, vias and the pin by layer name, in dbu."""
    shapes = {}
    wire = net.getWire()
    for shape, _ in wire_pieces(wire) if wire is not None else ():
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            box = via.getBBox()
            dx, dy = shape.xMin() - box.xMin(), shape.yMin() - box.yMin()
            for part in via.getBoxes():
                shapes.setdefault(part.getTechLayer().getName(), []).append(
                    (part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy))
        else:
            shapes.setdefault(shape.getTechLayer().getName(), []).append(
                (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            shapes.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes

def antenna_lines(bterm):
    """LEF antenna statements of one signal pin."""
    net = bterm.getNet()
    name = bterm.getName()
    if net is None:
        raise SystemExit(f"handoff: pin {name} has no net")
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        cell = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        gates = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) \
            if mterm.hasDefaultAntennaModel() else 0.0
        diffs = sum(area for area, _ in mterm.getDiffArea())
        if mterm.getIoType() == "OUTPUT" and diffs <= 0:
            raise SystemExit(f"handoff: driver {cell} of pin {name} has no diffusion area in its LEF")
        if mterm.getIoType() != "OUTPUT" and gates <= 0 and diffs <= 0:
            raise SystemExit(f"handoff: load {cell} of pin {name} has no gate or diffusion area in its LEF")
        gate += gates
        diffusion += diffs
    lines = []
    if gate > 0:
        lines.append(f"ANTENNAGATEAREA {gate:.4f} ;")
    if diffusion > 0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.4f} ;")
    shapes = net_shapes(net, bterm)
    for layer in tech.getDB().getTech().getLayers():
        rects = shapes.pop(layer.getName(), None)
        if not rects:
            continue
        area, perimeter = merged(rects)
        area /= scale * scale
        perimeter /= scale
        if layer.getType() == "CUT":
            lines.append(f"ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer.getName()} ;")
        elif layer.getType() == "ROUTING":
            if layer.getName() not in thickness:
                raise SystemExit(f"handoff: no THICKNESS for {layer.getName()} in the technology LEF")
            lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer.getName()} ;")
            lines.append(f"ANTENNAPARTIALMETALSIDEAREA {perimeter * thickness[layer.getName()]:.4f} "
                         f"LAYER {layer.getName()} ;")
        else:
            raise SystemExit(f"handoff: pin {name} has shapes on {layer.getName()}, of type {layer.getType()}")
    if shapes:
        raise SystemExit(f"handoff: pin {name} has shapes on unknown layers {sorted(shapes)}")
    return lines


if "ANTENNA" in text:
    raise SystemExit(f"handoff: {lef} already holds antenna statements")
thickness = thicknesses(os.environ["HANDOFF_TECH_LEF"])
signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
figures = {bterm.getName(): antenna_lines(bterm) for bterm in signal_pins}


def with_antenna(match):
    lines = figures.pop(match.group(2))
    return match.group(0) + "".join(f"{match.group(1)}  {line}\n" for line in lines)


text = re.sub(r"^( +)PIN (\S+)\n(?:\1 +(?:DIRECTION|USE) [^\n]*\n)+",
              lambda match: with_antenna(match) if match.group(2) in figures else match.group(0), text, flags=re.M)
if figures:
    raise SystemExit(f"handoff: no PIN block in {lef} for {sorted(figures)[:5]}")
with open(lef, "w") as file:
    file.write(text)
print(f"handoff: antenna figures written for {len(signal_pins)} signal pins")

# Collect fill, tap and decap masters. Antenna diodes stay in the netlist,
# because the SPEF loads their pins and flat timing can't link it without them.
physical = []
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        if not signals or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            physical.append(master.getName())

# logical netlist, and every cell with its supplies for LVS
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {out}/ofdr_engine.v")
design.evalTclString(f"write_verilog -include_pwr_gnd {out}/ofdr_engine.pwr.v")
print(f"handoff: ofdr_engine.v without {len(physical)} physical-only masters, ofdr_engine.pwr.v with all cells")
