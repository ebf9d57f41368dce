# Floorplan picture of a routed DEF with its cells coloured by unit:
# QT_QPA_PLATFORM=offscreen klayout -z -r scripts/unit_picture.py -rd def_file=F -rd png_file=P (the legend needs a font)
import collections
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]

UNITS = [
    ("g_lane[i], i even", "#4e79a7"),
    ("g_lane[i], i odd", "#9cc3e6"),
    ("u_aligner", "#f28e2b"),
    ("u_corrector", "#e15759"),
    ("u_banks", "#ff9da7"),
    ("u_synthesizer", "#9c755f"),
    ("u_accumulator", "#b07aa1"),
    ("u_pilot_estimator", "#59a14f"),
    ("u_registers", "#edc948"),
    ("u_bridge", "#76b7b2"),
    ("clock trees, muxes and reset synchronizers", "#3a3a3a"),
    ("not attributed", "#c8c8c8"),
]
CLOCKS = "clock trees, muxes and reset synchronizers"
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW)")
TREE = re.compile(r"^(clkbuf|clkload|clock_trunk|scan_clock_delay|cfg_clock_delay|sram_clock_buffer)")
TOP_CLOCKING = {"u_core_clock_mux", "u_cfg_clock_mux", "u_core_reset_sync", "u_cfg_reset_sync"}
# Nets wider than this (clocks, resets, scan enable) say nothing about where a cell belongs.
WIDEST_VOTING_NET = 40


def fail(message):
    print("unit_picture.py:", message)
    sys.exit(1)


def unit_of(name):
    match = re.match(r"^(g_lane\[(\d+)\]|u_\w+)\.", name)
    if not match:
        return None
    if match.group(2) is not None:
        return "g_lane[i], i even" if int(match.group(2)) % 2 == 0 else "g_lane[i], i odd"
    if match.group(1) in TOP_CLOCKING:
        return CLOCKS
    return match.group(1) if match.group(1) in dict(UNITS) else None


if "caption" not in globals():
    fail("give the run as -rd caption=...")

# cell sizes from the kit's LEFs
sizes = {}
for path in lefs:
    if not os.path.exists(path):
        fail(f"no LEF {path}")
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# components, and the instances on each net ahead of its routing
statement = []
section = None
scale = None
die = None
cells = {}
connections = []
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[index]) / scale for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.append(line.strip())
        if not words[-1].endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                cells[match.group(1).replace("\\", "")] = (
                    match.group(2), float(match.group(3)) / scale, float(match.group(4)) / scale, match.group(5))
            elif "+ UNPLACED" not in text:
                fail(f"can't read component '{text[:120]}'")
        else:
            match = re.match(r"^- (\S+)(.*)$", text.split(" + ", 1)[0])
            if not match:
                fail(f"can't read net '{text[:120]}'")
            pins = re.findall(r"\( (\S+) \S+ \)", match.group(2))
            connections.append((match.group(1).replace("\\", ""),
                                [pin.replace("\\", "") for pin in pins if pin != "PIN"]))
if scale is None or die is None or not cells or not connections:
    fail(f"{def_file} has no units, die area, components or nets")
print(f"unit_picture.py: {len(cells)} components, {len(connections)} nets")

# units: named cells by their prefix, the rest by the nets and cells they connect to
unit = {}
pending = set()
for name in cells:
    if PHYSICAL.match(name):
        continue
    if TREE.match(name):
        unit[name] = CLOCKS
    elif unit_of(name):
        unit[name] = unit_of(name)
    else:
        pending.add(name)
named = len(unit)

neighbours = collections.defaultdict(list)
net_votes = collections.defaultdict(collections.Counter)
for net, members in connections:
    if len(members) > WIDEST_VOTING_NET:
        continue
    net_unit = unit_of(net)
    for member in members:
        if member in pending:
            neighbours[member].extend(other for other in members if other != member)
            if net_unit:
                net_votes[member][net_unit] += 1

rounds = 0
while pending:
    rounds += 1
    decided = {}
    for name in pending:
        votes = collections.Counter(net_votes[name])
        for other in neighbours[name]:
            if other in unit and unit[other] != CLOCKS:
                votes[unit[other]] += 1
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    unit.update(decided)
    pending -= set(decided)
for name in pending:
    unit[name] = "not attributed"
print(f"unit_picture.py: {named} cells named by unit or tree, {len(unit) - named - len(pending)} attributed "
      f"by connection in {rounds} rounds, {len(pending)} not attributed")

# standard cell area of each unit, in the west and east halves of the core, and its centre
middle = (die[0] + die[2]) / 2
areas = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, label in unit.items():
    master, x, y, orientation = cells[name]
    if master.startswith("fake"):
        continue
    cell_width, cell_height = sizes[master]
    entry = areas[label]
    entry[0] += 1
    entry[1 if x + cell_width / 2 < middle else 2] += cell_width * cell_height
    entry[3] += (x + cell_width / 2) * cell_width * cell_height
    entry[4] += (y + cell_height / 2) * cell_width * cell_height
print(f"  {'unit':45s} {'cells':>7s} {'west um2':>9s} {'east um2':>9s} {'centre x, y (um)':>17s}")
for label, colour in UNITS:
    count, west, east, moment_x, moment_y = areas[label]
    total = west + east
    centre = f"{moment_x / total:.0f}, {moment_y / total:.0f}" if total else "-"
    print(f"  {label:45s} {count:7d} {west:9.0f} {east:9.0f} {centre:>17s}")
print(f"  {'all':45s} {sum(entry[0] for entry in areas.values()):7d} {sum(entry[1] for entry in areas.values()):9.0f} "
      f"{sum(entry[2] for entry in areas.values()):9.0f}")

# picture: the die, cells filled, macros outlined, and a legend below
pixels = 6.0
width = int(round((die[2] - die[0]) * pixels))
height = int(round((die[3] - die[1]) * pixels))
margin = 12
columns = 5
entries = UNITS + [("SRAM macro (outline)", None)]
legend = 20 * ((len(entries) + columns - 1) // columns) + 34
image = pya.QImage(width + 2 * margin, height + 2 * margin + legend, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
colours = {label: pya.QColor(colour) for label, colour in UNITS}


def rectangle(x, y, cell_width, cell_height):
    return pya.QRectF(margin + (x - die[0]) * pixels, margin + (die[3] - y - cell_height) * pixels,
                      cell_width * pixels, cell_height * pixels)


macros = []
for name, (master, x, y, orientation) in cells.items():
    if name not in unit:
        continue
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master.startswith("fake"):
        macros.append((unit[name], rectangle(x, y, cell_width, cell_height)))
    else:
        painter.fillRect(rectangle(x, y, cell_width, cell_height), colours[unit[name]])

for label, box in macros:
    tint = pya.QColor(colours[label])
    tint.setAlpha(90)
    painter.fillRect(box, tint)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 2.0))
    painter.drawRect(box)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 1.0))
painter.drawRect(pya.QRectF(margin, margin, width, height))

font = pya.QFont("DejaVu Sans")
font.setPixelSize(13)
painter.setFont(font)
column_width = width / columns
for index, (label, colour) in enumerate(entries):
    x = margin + (index % columns) * column_width
    y = height + 2 * margin + 6 + (index // columns) * 20
    swatch = pya.QRectF(x, y, 14, 14)
    if colour:
        painter.fillRect(swatch, pya.QColor(colour))
    else:
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 2.0))
        painter.drawRect(swatch)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 1.0))
    painter.drawText(pya.QPointF(x + 20, y + 12), label)
painter.drawText(pya.QPointF(margin, height + 2 * margin + legend - 8),
                 f"{caption} ({os.path.basename(def_file)}). Registers by name, other cells by the unit that they connect to.")
painter.end()
if not image.save(png_file, "PNG"):
    fail(f"can't write {png_file}")
print(f"unit_picture.py: wrote {png_file}")
