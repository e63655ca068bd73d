# Floorplan generator

import math
import os
import re
import sys
from pathlib import Path

import odb

SWEEP_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"

# instance roles, found by master and hierarchical name
ROLES = (
    ("sweep", SWEEP_MASTER, r"sweep", 4),
    ("chirp", TABLE_MASTER, r"chirp", 2),
    ("range", TABLE_MASTER, r"range", 2),
    ("window", TABLE_MASTER, r"window", 1),
)

# pin groups by port prefix
PIN_SIDES = (
    ("smp_", "notch"),
    ("spec_", "south"),
    ("core_", "south"),
    ("ring_", "west"),
    ("test_", "west"),
    ("scan_", "west"),
)


def setting(name, convert=float):
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        sys.exit(f"make_floorplan: {name} is not set")
    return convert(value)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Macro:
    def __init__(self, inst, role, index):
        self.inst = inst
        self.name = inst.getName()
        self.role = role
        self.index = index
        master = inst.getMaster()
        self.width = master.getWidth() / 1000.0
        self.height = master.getHeight() / 1000.0
        self.orient = None
        self.x = None
        self.y = None

    def size(self):
        if self.orient in ("R90", "R270", "MXR90", "MYR90"):
            return self.height, self.width
        return self.width, self.height

    def box(self):
        width, height = self.size()
        return self.x, self.y, self.x + width, self.y + height

    def label(self):
        return f"{self.role} {self.index}"


# read the synthesized design
if len(sys.argv) == 3:
    odb_file, out_dir = sys.argv[1:]
else:
    odb_file = os.path.join(setting("RESULTS_DIR", str), "1_synth.odb")
    out_dir = setting("PLAN_DIR", str)
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()

utilization = setting("FLOORPLAN_UTILIZATION")
aspect = setting("FLOORPLAN_ASPECT")
notch_width, notch_height = (float(v) for v in setting("FLOORPLAN_NOTCH", str).split())
margin = setting("FLOORPLAN_CORE_MARGIN")
channel = setting("FLOORPLAN_CHANNEL")
halo_x, halo_y = (float(v) for v in setting("MACRO_PLACE_HALO", str).split())
gcell, edge_offset, edge_tolerance = (float(v) for v in setting("FLOORPLAN_EDGE_GRID", str).split())
pin_clearance = setting("FLOORPLAN_PIN_CLEARANCE")
site_name = setting("PLACE_SITE", str)

site = None
for lib in db.getLibs():
    site = site or lib.findSite(site_name)
if site is None:
    sys.exit(f"make_floorplan: site {site_name} not found")
site_width = site.getWidth() / 1000.0
row_height = site.getHeight() / 1000.0

if halo_y < gcell:
    sys.exit("make_floorplan: the macro halo must cover one edge-grid step, "
             f"{halo_y} < {gcell} um")

# find the macros by master
macros = {}
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / 1e6
    if master.isBlock():
        macro_area += area
        name = inst.getName()
        for role, master_name, pattern, _ in ROLES:
            if master.getName() == master_name and re.search(pattern, name, re.IGNORECASE):
                macros.setdefault(role, []).append(inst)
                break
        else:
            sys.exit(f"make_floorplan: macro {name} ({master.getName()}) has no role")
    else:
        cell_area += area

for role, master_name, pattern, count in ROLES:
    found = sorted(macros.get(role, []), key=lambda inst: natural_key(inst.getName()))
    if len(found) != count:
        sys.exit(f"make_floorplan: {len(found)} {role} macros of {master_name}, expected {count}")
    macros[role] = [Macro(inst, role, index) for index, inst in enumerate(found)]

print(f"make_floorplan: cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")


# size the outline
def core_area(height):
    width = aspect * height
    return (width - 2 * margin) * (height - 2 * margin) - notch_width * width * notch_height * height


# Take a released outline's height as given, since the chip has placed the
# block, or size the outline from the cell area.
if os.environ.get("FLOORPLAN_DIE_HEIGHT"):
    die_height = setting("FLOORPLAN_DIE_HEIGHT")
else:
    need = (cell_area + macro_area) / utilization
    low, high = 100.0, 100000.0
    for _ in range(200):
        middle = (low + high) / 2
        if core_area(middle) < need:
            low = middle
        else:
            high = middle
    die_height = snap_up(high, 0.02)
die_width = round(aspect * die_height, 2)

# snap the core to the site grid
core_x0 = snap_up(margin, site_width)
core_y0 = snap_up(margin, row_height)
core_x1 = snap_down(die_width - margin, site_width)
core_y1 = core_y0 + snap_down(die_height - margin - core_y0, row_height)
notch_x = round((1 - notch_width) * die_width, 2)
notch_y = round((1 - notch_height) * die_height, 2)
core_notch_x = snap_down(notch_x - margin, site_width)
core_notch_y = core_y0 + snap_down(notch_y - margin - core_y0, row_height)

die_polygon = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y),
               (notch_x, die_height), (0, die_height)]
core_polygon = [(core_x0, core_y0), (core_x1, core_y0), (core_x1, core_notch_y),
                (core_notch_x, core_notch_y), (core_notch_x, core_y1), (core_x0, core_y1)]
area = ((core_x1 - core_x0) * (core_y1 - core_y0)
        - (core_x1 - core_notch_x) * (core_y1 - core_notch_y))
print(f"make_floorplan: die {die_width:.2f} x {die_height:.2f} um, "
      f"notch at ({notch_x:.2f}, {notch_y:.2f}), core area {area:.0f} um2, "
      f"utilization {100 * (cell_area + macro_area) / area:.1f}%")


# supply pins of the SRAMs, upright: met4 stripes along the left and right edges
def supply_stripes(master):
    stripes = []
    for mterm in master.getMTerms():
        if mterm.getName() not in ("vccd1", "vssd1"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "met4" and box.getDX() < box.getDY():
                    stripes.append((mterm.getName(), box.xMin() / 1000.0, box.xMax() / 1000.0))
    return stripes


strap_width, strap_pitch, strap_offset = (float(v) for v in setting("PDN_MET5_STRAPS", str).split())
strap_clearance = strap_width / 2 + 3.4 + 0.8


def strap_clear(center):
    phase = (center - core_y0 - strap_offset) % (strap_pitch / 2)
    return strap_clearance <= phase <= strap_pitch / 2 - strap_clearance


def supply_reachable(macro, y):
    # A turned SRAM's supply pins run along met5, so one pin of each supply
    # must lie clear of the regular straps to get a strap of its own.
    if macro.orient not in ("R90", "R270", "MXR90", "MYR90"):
        return True
    width = macro.inst.getMaster().getWidth() / 1000.0
    clear = set()
    for pin, low, high in supply_stripes(macro.inst.getMaster()):
        if macro.orient in ("R90", "MXR90"):
            center = y + (low + high) / 2
        else:
            center = y + width - (low + high) / 2
        if strap_clear(center):
            clear.add(pin)
    return clear == {"vccd1", "vssd1"}


def settle(macro, low, high, downward=False):
    # take the position with the top edge nearest its grid line and the supply
    # pins reachable, the nearest to the flush edge among equals
    height = macro.size()[1]
    best = None
    for step in range(int(round((high - low) / 0.005)) + 1):
        y = round((high - step * 0.005) if downward else (low + step * 0.005), 3)
        phase = (y + height - edge_offset) % gcell
        error = round(min(phase, gcell - phase), 3)
        if error <= edge_tolerance and supply_reachable(macro, y):
            if best is None or error < best[0]:
                best = (error, y)
    macro.y = best[1] if best else (high if downward else low)
    return best is not None


def on_grid(value):
    return round(value * 200) / 200


sweep = macros["sweep"]
chirp = macros["chirp"]
ranges = macros["range"]
window = macros["window"][0]

gaps = []
unsettled = []


def gap(label, size, minimum):
    gaps.append((label, size, minimum))


def flush_bottom(macro, bottom):
    if not settle(macro, bottom, bottom + halo_y):
        unsettled.append(macro)


def flush_top(macro, top):
    height = macro.size()[1]
    if not settle(macro, top - height - halo_y, top - height, downward=True):
        unsettled.append(macro)


# north strip: sweep buffers 0 and 1 from the north-west corner, pins south
x = core_x0
for macro, orient in ((sweep[0], "MY"), (sweep[1], "R0")):
    macro.orient = orient
    macro.x = on_grid(x)
    flush_top(macro, core_y1)
    x += macro.size()[0] + channel
gap("sweep 1 to the notch", core_notch_x - sweep[1].box()[2], 2 * channel)

# west strip: tables stacked from the south-west corner, data pins north and
# port-0 address and control pins east, toward the logic
# Turned tables put their met4 pins on a side edge, where the router left
# hundreds of met4 spacing faults at the pin ends, so the tables stay upright
# and the free height is shared out between the channels that their pins face.
# R180, not MX: in MX the address pins face the core margin, where no buffer
# or antenna diode can stand, and run 24's antenna repair hung its diodes on
# two chirp-table address nets 160 to 190 um beyond the pins (0.725 ns at
# ss_100C_1v60 against the 0.5 ns limit).
west = [window, chirp[0], chirp[1]]
west_top = sweep[0].box()[1] - channel


def stack_west(stack):
    del unsettled[:]
    free = sweep[0].box()[1] - core_y0 - sum(macro.size()[1] for macro in stack)
    spacing = max(channel, (free - strap_pitch) / len(stack))
    for position, macro in enumerate(stack):
        macro.orient = "R180"
        macro.x = on_grid(core_x0)
        if position == 0:
            flush_bottom(macro, core_y0)
        else:
            bottom = on_grid(stack[position - 1].box()[3] + spacing)
            if not settle(macro, bottom, bottom + strap_pitch):
                unsettled.append(macro)
    return stack[-1].box()[3]


east_window = stack_west(west) > west_top
if east_window:
    # The west strip is too short for three turned tables, so the window table
    # moves under the notch, turned, with its pins facing west.
    west = [chirp[0], chirp[1]]
    stack_west(west)
gap("west stack to sweep 0", sweep[0].box()[1] - west[-1].box()[3], channel)
flush_top(sweep[0], core_y1)
flush_top(sweep[1], core_y1)

# south strip: range buffers west, sweep buffers 2 and 3 at the east end, pins north
x = west[0].box()[2] + channel
for macro, orient in ((ranges[0], "R180"), (ranges[1], "MX")):
    macro.orient = orient
    macro.x = on_grid(x)
    flush_bottom(macro, core_y0)
    x += macro.size()[0] + channel
x = core_x1
for macro, orient in ((sweep[3], "MX"), (sweep[2], "R180")):
    macro.orient = orient
    # snap westwards, so that rounding never narrows the channel
    x = round(snap_down(x - macro.size()[0], 0.005), 3)
    macro.x = x
    flush_bottom(macro, core_y0)
    x -= channel
gap("south-west table to range 0", ranges[0].box()[0] - west[0].box()[2], channel)
gap("range 0 to range 1", ranges[1].box()[0] - ranges[0].box()[2], channel)
gap("sweep 2 to sweep 3", sweep[3].box()[0] - sweep[2].box()[2], channel)
gap("sweep 0 to sweep 1", sweep[1].box()[0] - sweep[0].box()[2], channel)
for lower, upper in zip(west, west[1:]):
    gap(f"{lower.label()} to {upper.label()}", upper.box()[1] - lower.box()[3], channel)

# east edge under the notch: the window table, if it left the west strip
if east_window:
    window.orient = "MXR90"
    window.x = on_grid(core_x1 - window.size()[0])
    flush_top(window, core_notch_y)
    gap("sweep 3 to the window table", window.box()[1] - sweep[3].box()[3], channel)

for macro in unsettled:
    gap(f"{macro.label()}: edge grid and supply straps", 0, 1)

placed = west + sweep + ranges + ([window] if east_window else [])
if len(placed) != 9:
    sys.exit("make_floorplan: internal error, not every macro has a place")


# pins: ports by prefix, in bus order
def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


groups = {"notch": [], "south": [], "west": []}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for prefix, side in PIN_SIDES:
        if name.startswith(prefix):
            groups[side].append(name)
            break
    else:
        sys.exit(f"make_floorplan: port {name} has no side")


def ordered(names, first):
    head = [name for name in first if name in names]
    return head + sorted((n for n in names if n not in head), key=port_key)


tech = db.getTech()
vertical_layer = tech.findLayer("met2")
horizontal_layer = tech.findLayer("met3")
vertical_pitch = vertical_layer.getPitchX() / 1000.0
horizontal_pitch = horizontal_layer.getPitchY() / 1000.0
vertical_offset = vertical_pitch / 2
horizontal_offset = horizontal_pitch / 2
pin_tracks = setting("FLOORPLAN_PIN_TRACKS", int)


def track_positions(start, end, count, pitch, offset):
    # centre the pins in the span, on every n-th track
    step = pin_tracks * pitch
    length = (count - 1) * step
    first = snap_up((start + end - length) / 2 - offset, pitch) + offset
    return [first + index * step for index in range(count)]


def span_need(count, pitch):
    return (count - 1) * pin_tracks * pitch + 2 * pin_clearance


pins = []

# south gap between the range and sweep buffers, core clock in the middle
south = ordered(groups["south"], [])
core_pins = [name for name in south if name.startswith("core_")]
spec_pins = [name for name in south if not name.startswith("core_")]
middle = len(spec_pins) // 2
south = spec_pins[:middle] + ordered(core_pins, ["core_clk", "core_rst_n"]) + spec_pins[middle:]
south_start = ranges[1].box()[2]
south_end = sweep[2].box()[0]
gap("range 1 to sweep 2 (south pins)", south_end - south_start, span_need(len(south), vertical_pitch))
for name, x in zip(south, track_positions(south_start, south_end, len(south), vertical_pitch,
                                          vertical_offset)):
    pins.append((name, "met2", x, 1.0, (0.28, 2.0)))

# notch: samples along both inner edges, clock and reset at the corner
notch = ordered(groups["notch"], ["smp_clk", "smp_rst_n", "smp_valid", "smp_start"])
half = (len(notch) + 1) // 2
inner_x = notch_x + margin + pin_clearance
inner_y = notch_y + margin + pin_clearance
step_x = pin_tracks * vertical_pitch
step_y = pin_tracks * horizontal_pitch
for index, name in enumerate(notch[:half]):
    x = snap_up(inner_x - vertical_offset, vertical_pitch) + vertical_offset + index * step_x
    pins.append((name, "met2", x, notch_y - 1.0, (0.28, 2.0)))
for index, name in enumerate(notch[half:]):
    y = snap_up(inner_y - horizontal_offset, horizontal_pitch) + horizontal_offset + index * step_y
    pins.append((name, "met3", notch_x - 1.0, y, (2.0, 0.3)))
gap("notch pins on the east edge", core_x1 - (inner_x + half * step_x), 0)
gap("notch pins on the north edge", core_y1 - (inner_y + (len(notch) - half) * step_y), 0)

# west edge: ring and test pins in the channels between the tables
west_spans = []
edge = [m for m in placed if m.box()[0] <= core_x0 + halo_x]
edge.sort(key=lambda m: m.box()[1])
for lower, upper in zip(edge, edge[1:]):
    west_spans.append((lower.box()[3], upper.box()[1]))
west_groups = [
    ("ring", ordered([n for n in groups["west"] if n.startswith("ring_")],
                     ["ring_clk", "ring_rst_n", "ring_in_valid"])),
    ("test", ordered([n for n in groups["west"] if not n.startswith("ring_")],
                     ["test_mode", "scan_en"])),
]
free = [[start, end, False] for start, end in west_spans]
for label, names in west_groups:
    # take an unused channel if one is long enough, else share one
    need_length = span_need(len(names), horizontal_pitch)
    fits = [span for span in free if span[1] - span[0] >= need_length]
    fits.sort(key=lambda span: span[2])
    if not fits:
        gap(f"west channel for the {label} pins", max((e - s for s, e, _ in free), default=0),
            need_length)
        continue
    span = fits[0]
    positions = track_positions(span[0], span[0] + need_length, len(names), horizontal_pitch,
                                horizontal_offset)
    for name, y in zip(names, positions):
        pins.append((name, "met3", 1.0, y, (2.0, 0.3)))
    span[0] += need_length
    span[2] = True
    gap(f"west channel for the {label} pins", need_length, need_length)

# check every gap before anything is placed
print(f"{'gap':40s} {'um':>9s} {'minimum':>9s}")
failed = False
for label, size, minimum in gaps:
    verdict = "" if size >= minimum - 1e-6 else "  TOO SMALL"
    failed = failed or bool(verdict)
    print(f"{label:40s} {size:9.2f} {minimum:9.2f}{verdict}")
if failed:
    sys.exit("make_floorplan: the macros do not fit the derived outline")

print(f"{'macro':10s} {'instance':60s} {'orient':6s} {'x':>9s} {'y':>9s} {'top mod grid':>12s}")
for macro in placed:
    x0, y0, x1, y1 = macro.box()
    print(f"{macro.label():10s} {macro.name:60s} {macro.orient:6s} {x0:9.2f} {y0:9.2f} "
          f"{y1 % gcell:12.2f}")
print("make_floorplan: window table on the "
      + ("east edge under the notch" if east_window else "west edge"))


# write the plan, each file only if it changed
def write(name, text):
    path = Path(out_dir) / name
    if path.exists() and path.read_text() == text:
        print(f"make_floorplan: {path} unchanged")
        return
    path.write_text(text)
    print(f"make_floorplan: wrote {path}")


def points(polygon):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)


os.makedirs(out_dir, exist_ok=True)
write("floorplan.mk",
      "# Outline from make_floorplan.py\n"
      f"export DIE_AREA = {points(die_polygon)}\n"
      f"export CORE_AREA = {points(core_polygon)}\n")

lines = ["# Macro placement from make_floorplan.py", ""]
for macro in placed:
    lines.append(f"place_macro -macro_name {{{macro.name}}} -location {{{macro.x:.3f} {macro.y:.3f}}} "
                 f"-orientation {macro.orient} -exact")
lines += ["", "# soft blockages in the channels between macros"]
boxes = [m.box() for m in placed]
for index, first in enumerate(boxes):
    for second in boxes[index + 1:]:
        overlap_x = (max(first[0], second[0]), min(first[2], second[2]))
        overlap_y = (max(first[1], second[1]), min(first[3], second[3]))
        if overlap_x[1] > overlap_x[0] and 0 < overlap_y[0] - overlap_y[1] <= 2 * channel:
            region = (overlap_x[0], overlap_y[1], overlap_x[1], overlap_y[0])
        elif overlap_y[1] > overlap_y[0] and 0 < overlap_x[0] - overlap_x[1] <= 2 * channel:
            region = (overlap_x[1], overlap_y[0], overlap_x[0], overlap_y[1])
        else:
            continue
        lines.append("create_blockage -soft -region {%.3f %.3f %.3f %.3f}" % region)
write("macros.tcl", "\n".join(lines) + "\n")

lines = ["# Pin placement from make_floorplan.py", ""]
for name, layer, x, y, (width, height) in pins:
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                 f"-pin_size {{{width} {height}}}")
write("pins.tcl", "\n".join(lines) + "\n")
