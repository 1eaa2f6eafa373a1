import re
import sys

import klayout.db as kdb

lef_path, gds_path = sys.argv[1:3]
tolerance = 0.005  # um, the LEF's 1 nm grid against the GDS's 0.25 nm
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
pin_datatype = 251
label_datatype = 2
bus_layer = "M7"
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def close(a, b):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


# LEF
size = None
pins = {}
obstructions = {}
pin = None
layer = None
in_obs = False
with open(lef_path) as lef:
    for number, line in enumerate(lef, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pins[pin].append((layer, box))
            else:
                fail(f"LEF line {number}: a rectangle outside any pin or obstruction")
if size is None or not pins:
    fail(f"{lef_path}: no SIZE or no PIN read")
    sys.exit(1)
print(f"LEF {lef_path}: {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {len(obstructions)} layers")

# GDS
layout = kdb.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    fail(f"GDS has {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu
bbox = top.bbox().to_dtype(dbu)
print(f"GDS {gds_path}: top cell {top.name}, {bbox.width():.3f} x {bbox.height():.3f} um")
if top.name != "avellino_fps":
    fail(f"GDS top cell is {top.name}")
if not close((bbox.left, bbox.bottom, bbox.width(), bbox.height()), (0.0, 0.0) + size):
    fail(f"GDS outline {bbox} against LEF SIZE {size[0]} BY {size[1]}")

gds_pins = {}
for name, number in metal_layers.items():
    pin_index = layout.find_layer(number, pin_datatype)
    label_index = layout.find_layer(number, label_datatype)
    shapes = []
    if pin_index is not None:
        shapes = [shape.dbox for shape in top.shapes(pin_index).each() if shape.is_box() or shape.is_polygon()]
    if label_index is None:
        continue
    for shape in top.shapes(label_index).each():
        if not shape.is_text():
            continue
        text = shape.dtext
        point = kdb.DPoint(text.x, text.y)
        boxes = [box for box in shapes if box.contains(point)]
        if not boxes:
            fail(f"GDS label {text.string} on {name} lies on no pin shape")
            continue
        gds_pins.setdefault(text.string, []).append((name, boxes, shapes))

# PINS
matched = 0
for name, rects in sorted(pins.items()):
    if name not in gds_pins:
        fail(f"pin {name} is in the LEF and not in the GDS")
        continue
    labelled = gds_pins[name]
    for layer, rect in rects:
        on_layer = [entry for entry in labelled if entry[0] == layer]
        if not on_layer:
            fail(f"pin {name}: LEF layer {layer}, GDS layers {sorted({entry[0] for entry in labelled})}")
            continue
        # A supply pin has one label for all its straps, so its other shapes are
        # looked for among every pin shape of the layer.
        boxes = on_layer[0][1] if len(rects) == 1 else on_layer[0][2]
        found = any(close((box.left, box.bottom, box.right, box.top), rect) for box in boxes)
        if not found:
            fail(f"pin {name}: LEF {layer} {rect} has no GDS pin shape within {tolerance} um")
            continue
        matched += 1
for name in sorted(set(gds_pins) - set(pins)):
    fail(f"pin {name} is in the GDS and not in the LEF")
print(f"pins: {matched} LEF pin shapes of {len(pins)} pins found in the GDS on the same layer within {tolerance} um")

# SOC BUS STRIPES
# The open M7 stripes are where the LEF's M7 obstructions leave the die's full height
# free. The GDS must have no M7 there, in any cell.
blocked = sorted((rect[0], rect[2]) for rect in obstructions.get(bus_layer, []))
stripes = []
x = 0.0
for left, right in blocked:
    if left > x + tolerance:
        stripes.append((x, left))
    x = max(x, right)
if x < size[0] - tolerance:
    stripes.append((x, size[0]))
if not stripes:
    fail(f"the LEF obstructs all of {bus_layer}")
else:
    widths = sorted({round(right - left, 3) for left, right in stripes})
    print(f"{bus_layer}: {len(stripes)} stripes open in the LEF, widths {widths} um")
    metal = kdb.Region()
    for datatype in (0, pin_datatype):
        index = layout.find_layer(metal_layers[bus_layer], datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    openings = kdb.Region()
    for left, right in stripes:
        openings.insert(kdb.DBox(left, 0, right, size[1]).to_itype(dbu))
    inside = metal & openings
    print(f"{bus_layer}: {metal.count()} shapes in the GDS, {inside.count()} inside the open stripes")
    if not inside.is_empty():
        first = inside.bbox().to_dtype(dbu)
        fail(f"{bus_layer} metal of the GDS in an open stripe, within {first}")

# FILL
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    for kind in ("FILLER", "TAPCELL", "DECAP"):
        if name.startswith(kind):
            counts[kind] = counts.get(kind, 0) + 1
print("physical cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
if not counts.get("FILLER"):
    fail("the GDS has no filler cells")

print(f"LAYOUT {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
