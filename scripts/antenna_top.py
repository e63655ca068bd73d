# Antenna check of a chip net at one pin of the hand-off abstract
#
# Places the abstract in an empty top, joins a long straight wire on the pin's
# layer to the pin from outside the outline, and runs OpenROAD's antenna
# checker on that net. The checker must find the gate behind the pin: the
# wire's area over the pin's ANTENNAGATEAREA as the partial area ratio, and a
# violation of the side-area ratio. Without the pin's figures it sees no gate
# and reports nothing, and the check fails.

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the hand-off abstract")
parser.add_argument("--pin", default="spec_ready")
parser.add_argument("--length", type=float, default=2000.0, help="chip wire length in um")
parser.add_argument("--report", required=True, help="antenna checker report to write")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
tech = Tech()
tech.readLef(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
tech.readLef(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
tech.readLef(args.lef)
design = Design(tech)
db = tech.getDB()
master = db.findMaster("ofdr_engine")
if master is None:
    sys.exit(f"antenna_top: FAIL no macro ofdr_engine in {args.lef}")
mterm = master.findMTerm(args.pin)
if mterm is None:
    sys.exit(f"antenna_top: FAIL no pin {args.pin} in {args.lef}")

# the pin's figure as the abstract gives it, for the expected ratio
text = open(args.lef).read()
block_text = re.search(rf"PIN {re.escape(args.pin)}\n(.*?)END {re.escape(args.pin)}\n", text, re.S)
gate = re.search(r"ANTENNAGATEAREA ([0-9.]+) ;", block_text.group(1)) if block_text else None
gate_area = float(gate.group(1)) if gate else None

# the pin's shape on the south or west edge
boxes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
if len(boxes) != 1:
    sys.exit(f"antenna_top: FAIL pin {args.pin} has {len(boxes)} shapes, expected one")
box = boxes[0]
layer = box.getTechLayer()
scale = db.getTech().getDbUnitsPerMicron()
length = int(args.length * scale)
chip = db.getChip() or odb.dbChip.create(db, db.getTech())
top = odb.dbBlock.create(chip, "top")
width, height = master.getWidth(), master.getHeight()
top.setDieArea(odb.Rect(-length - scale * 10, -length - scale * 10, width + scale * 10, height + scale * 10))
inst = odb.dbInst.create(top, master, "u_block")
inst.setLocation(0, 0)
inst.setPlacementStatus("FIRM")
net = odb.dbNet.create(top, "chip_net")
iterm = inst.findITerm(args.pin)
iterm.connect(net)
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
if box.yMin() == 0:
    x = (box.xMin() + box.xMax()) // 2
    encoder.addPoint(x, (box.yMin() + box.yMax()) // 2)
    encoder.addITerm(iterm)
    encoder.addPoint(x, -length)
    edge = "south"
elif box.xMin() == 0:
    y = (box.yMin() + box.yMax()) // 2
    encoder.addPoint((box.xMin() + box.xMax()) // 2, y)
    encoder.addITerm(iterm)
    encoder.addPoint(-length, y)
    edge = "west"
else:
    sys.exit(f"antenna_top: FAIL pin {args.pin} is on neither the south nor the west edge")
encoder.end()
wire_width = layer.getWidth() / scale
wire_area = wire_width * args.length
print(f"antenna_top: {args.length:g} um {layer.getName()} wire, {wire_width:g} um wide, "
      f"at {args.pin} on the {edge} edge; ANTENNAGATEAREA in the abstract: {gate_area}")

design.evalTclString(f"check_antennas -net chip_net -verbose -report_file {args.report}")
count = int(design.evalTclString("ant::antenna_violation_count"))
report = open(args.report).read() if os.path.exists(args.report) else ""
ratios = [float(value) for value in re.findall(r"Partial area ratio: *([0-9.]+)", report)]
print(f"antenna_top: checker reports {count} violation(s), partial area ratios {ratios}")

faults = []
if count < 1:
    faults.append(f"the checker found no violation on a {args.length:g} um wire at {args.pin}: it sees no gate behind the pin")
if gate_area is None:
    faults.append(f"the abstract gives {args.pin} no ANTENNAGATEAREA")
elif not ratios or abs(ratios[0] - wire_area / gate_area) > 0.01 * wire_area / gate_area:
    faults.append(f"partial area ratio {ratios[:1]} is not the wire's {wire_area:g} um2 over the pin's gate area "
                  f"{gate_area:g} um2 ({wire_area / gate_area:.2f})")
for fault in faults:
    print(f"antenna_top: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"antenna_top: PASS the checker counted {args.pin}'s gate area of {gate_area:g} um2 "
      f"(area ratio {ratios[0]:.2f}) and reported the violation")
