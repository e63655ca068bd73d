# Utilization over the notched core

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import polygon_area, read_block, simplify  # noqa: E402

TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# Above this the four signal layers leave the detailed router too little room
# beside the SRAMs' pins.
FINAL_LIMIT = 0.70

parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--limit", type=float, default=FINAL_LIMIT)
args = parser.parse_args()

# read the design
db, block = read_block("utilization", args.odb, args.def_file, args.lef)
unit = block.getDbUnitsPerMicron()
failures = 0


def check(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def outline(polygon):
    return simplify([(p.x() / unit, p.y() / unit) for p in polygon.getPoints()])


# die and core
die = outline(block.getDieAreaPolygon())
core = outline(block.getCoreAreaPolygon())
box = block.getDieArea()
die_box_area = box.dx() / unit * box.dy() / unit
print("utilization: die polygon " + " ".join(f"({x:.2f}, {y:.2f})" for x, y in die))
print(f"utilization: die {polygon_area(die):.0f} um2, bounding box {box.dx() / unit:.2f} x {box.dy() / unit:.2f} um"
      f" = {die_box_area:.0f} um2")
check("notched die", len(die) == 6, f"{len(die)} vertices")
check("notched core", len(core) == 6, f"{len(core)} vertices, {polygon_area(core):.0f} um2")

# cell areas by kind
logic = taps = macros = fill = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    cell = master.getWidth() / unit * master.getHeight() / unit
    if master.isBlock():
        macros += cell
    elif master.getName() == TAP_MASTER:
        taps += cell
    elif master.isFiller() or "decap" in master.getName() or "fill" in master.getName():
        fill += cell
    else:
        logic += cell
core_area = polygon_area(core)
utilization = (logic + taps + macros) / core_area
print(f"utilization: logic {logic:.0f} um2, taps {taps:.0f} um2, macros {macros:.0f} um2,"
      f" fill and decap {fill:.0f} um2")
check("utilization", utilization <= args.limit,
      f"{100 * utilization:.1f}% of the notched core (logic, taps and macros), at most {100 * args.limit:.0f}%")
print(f"utilization: {failures} failed")
sys.exit(1 if failures else 0)
