# Hand-off abstract and netlists

import os
import re

from openroad import Design, Tech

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
with open(lef, "w") as file:
    file.write(text)
print(f"handoff: {count} layer obstructions cut to the outline of {len(outline)} corners ({len(pieces)} rectangles)")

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
