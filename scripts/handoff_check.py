# Pins of the hand-off LEF against the pins and labels of the hand-off GDS
# klayout -b -r scripts/handoff_check.py -rd handoff=FOLDER -rd layers=KIT.lyt -rd report=FILE

import os
import re
import sys

import pya

lines = []
failures = 0


def line(text):
    lines.append(text)
    print(text)


def miss(text):
    global failures
    failures += 1
    line("FAIL: " + text)


def finish():
    line("RESULT FAIL (%d)" % failures if failures else "RESULT PASS")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def first_names(names):
    names = sorted(names)
    shown = names[:5] + (["and %d more" % (len(names) - 5)] if len(names) > 5 else [])
    return ", ".join(shown)


for name in ("scc.lef", "scc.gds"):
    path = os.path.join(handoff, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        miss("view %s is missing or empty in %s" % (name, handoff))
if not os.path.isfile(layers):
    miss("no layer map %s" % layers)
if failures:
    finish()

# GDS layer numbers of each metal's drawing, pin and label
layer_map = {}
with open(layers) as file:
    for name, number, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", file.read()):
        layer_map[name] = (int(number), int(datatype))

# LEF pins in nm: {name: (use, [(layer, x0, y0, x1, y1)])}
pins = {}
size = None
with open(os.path.join(handoff, "scc.lef")) as file:
    lef = file.read()
match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if match:
    size = tuple(round(float(value) * 1000) for value in match.groups())
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"\bUSE\s+(\w+)", body)
    shapes = []
    layer = None
    for row in body.splitlines():
        words = row.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
    pins[name] = (use.group(1) if use else "SIGNAL", shapes)
if size is None or not pins:
    miss("scc.lef: no SIZE or no PIN could be read")
    finish()

layout = pya.Layout()
layout.read(os.path.join(handoff, "scc.gds"))
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != ["scc"]:
    miss("scc.gds: top cells %s, not scc alone" % top_cells)
    finish()
top = layout.cell("scc")
nm = layout.dbu * 1000


def box_nm(box):
    return tuple(round(value * nm) for value in (box.left, box.bottom, box.right, box.top))


# outline
outline = layout.find_layer(*layer_map["DIEAREA"]) if "DIEAREA" in layer_map else None
boxes = [box_nm(shape.box) for shape in top.shapes(outline).each() if shape.is_box()] if outline is not None else []
if len(boxes) != 1:
    miss("scc.gds: %d outline boxes on DIEAREA, not one" % len(boxes))
elif boxes[0] != (0, 0) + size:
    miss("scc.gds: outline %s nm, the LEF's SIZE is %s nm" % (boxes[0], size))
else:
    line("scc.gds: outline %.2f by %.2f um, as the LEF's" % (size[0] / 1000, size[1] / 1000))

# GDS pin shapes and labels of every metal
gds_pins = set()
labels = {}
for metal in ["M%d" % index for index in range(1, 10)]:
    for kind in ("PIN", "LABEL"):
        key = metal + "." + kind
        if key not in layer_map:
            continue
        index = layout.find_layer(*layer_map[key])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if kind == "PIN" and shape.is_box():
                gds_pins.add((metal,) + box_nm(shape.box))
            elif kind == "LABEL" and shape.is_text():
                point = (round(shape.text.x * nm), round(shape.text.y * nm))
                labels.setdefault(shape.text.string, []).append((metal,) + point)

# every LEF pin shape is a GDS pin shape with the pin's label on it
lef_shapes = set()
unlabelled = []
unmatched = []
for name, (use, shapes) in pins.items():
    for shape in shapes:
        lef_shapes.add(shape)
        if shape not in gds_pins:
            unmatched.append("%s %s" % (name, shape[0]))
    inside = [
        label for label in labels.get(name, [])
        if any(label[0] == shape[0] and shape[1] <= label[1] <= shape[3] and shape[2] <= label[2] <= shape[4] for shape in shapes)
    ]
    if not inside:
        unlabelled.append(name)
if unmatched:
    miss("%d LEF pin shapes have no GDS pin shape in the same place: %s" % (len(unmatched), first_names(unmatched)))
if unlabelled:
    miss("%d LEF pins have no GDS label on their shapes: %s" % (len(unlabelled), first_names(unlabelled)))
extra = ["%s at %s" % (shape[0], shape[1:3]) for shape in gds_pins - lef_shapes]
if extra:
    miss("%d GDS pin shapes are not in the LEF: %s" % (len(extra), first_names(extra)))
unknown = [name for name in labels if name not in pins]
if unknown:
    miss("%d GDS labels name no LEF pin: %s" % (len(unknown), first_names(unknown)))

counts = {}
for name, (use, shapes) in pins.items():
    for shape in shapes:
        counts[(use, shape[0])] = counts.get((use, shape[0]), 0) + 1
line("scc.gds: %d pin shapes and %d labels against %d LEF pins (%s)" % (
    len(gds_pins), sum(len(found) for found in labels.values()), len(pins),
    ", ".join("%d %s on %s" % (count, use.lower(), layer) for (use, layer), count in sorted(counts.items()))))
finish()
