# Clock trunk shapes for the main routing pass

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_paths import wire_pieces  # noqa: E402

odb_file, def_file, shapes_file = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
tech = db.getTech()


def trunk_net(net):
    rule = net.getNonDefaultRule()
    return rule is not None and rule.getName() == "clock_trunk"


trunks = {net.getName(): net for net in block.getNets() if trunk_net(net)}


def extra_spacing(net, layer):
    # widen by the rule's spacing beyond the layer's own
    layer_rule = net.getNonDefaultRule().getLayerRule(layer)
    if layer_rule is None:
        return 0
    return max(0, layer_rule.getSpacing() - layer.getSpacing())


shapes = []


def add(net, layer, x0, y0, x1, y1):
    if layer is None or layer.getType() != "ROUTING":
        return
    extra = extra_spacing(net, layer)
    shapes.append((layer.getName(), x0 - extra, y0 - extra, x1 + extra, y1 + extra))


# segments and vias
for name, net in trunks.items():
    if net.getWire() is None:
        sys.exit(f"trunk_shapes: {name} has no wire")
    for shape, (x, y) in wire_pieces(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                add(net, box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        else:
            box = shape.getBox()
            add(net, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# minimum-area patches, which only the DEF gives with coordinates
patches = 0
with open(def_file) as handle:
    text = handle.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for statement in nets.split(";"):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in trunks:
        continue
    net = trunks[tokens[1]]
    layer = None
    point = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tech.findLayer(tokens[index + 1])
            point = None
            index += 2
        elif token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if layer is not None and len(values) >= 2:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
            index += 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            add(net, layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
            patches += 1
            index += 7
        else:
            index += 1

with open(shapes_file, "w") as handle:
    for shape in shapes:
        handle.write(" ".join(str(value) for value in shape) + "\n")
print(f"trunk_shapes: {len(trunks)} trunk nets, {len(shapes)} shapes, {patches} patches")
