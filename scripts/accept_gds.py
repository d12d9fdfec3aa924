"""Compares the abstract that the acceptance run read with the block's GDS.

Run as: $PYTHON_EXE scripts/accept_gds.py BLOCK.gds ABSTRACT.txt
The GDS layers follow the kit's KLayout map: metal N on its own layer with
datatype 0 for shapes, 251 for pins and 2 for labels, and the outline on
235/0.
"""

import collections
import sys

import klayout.db as db

METALS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
OUTLINE = (235, 0)
PIN, LABEL, SHAPE = 251, 2, 0
TOLERANCE = 0.001

gds_file, abstract_file = sys.argv[1:3]
failures = []


def fail(message):
    failures.append(message)
    print(f"accept: FAIL {message}")


def rounded(box, dbu):
    return tuple(round(value * dbu, 4) for value in (box.left, box.bottom, box.right, box.top))


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


# abstract as the acceptance run read it
outline = None
abstract_pins = collections.defaultdict(list)
obstructions = set()
with open(abstract_file) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "outline":
            outline = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            abstract_pins[words[1]].append((words[2], tuple(float(value) for value in words[3:7])))
        elif words[0] == "obstruction":
            obstructions.add(words[1])

layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "bayberry_bwp":
    sys.exit(f"accept: the GDS has top cells {[cell.name for cell in tops]}, not bayberry_bwp alone")
top = tops[0]

# outline
outline_layer = layout.find_layer(*OUTLINE)
boxes = [] if outline_layer is None else [shape.bbox() for shape in top.shapes(outline_layer).each()]
if len(boxes) != 1:
    fail(f"the GDS has {len(boxes)} outline shapes on {OUTLINE[0]}/{OUTLINE[1]}")
else:
    left, bottom, right, top_edge = rounded(boxes[0], dbu)
    if (left, bottom) != (0, 0) or not same((right, top_edge), outline):
        fail(f"outline is {right - left} by {top_edge - bottom} um at ({left}, {bottom}) in the GDS"
             f" and {outline[0]} by {outline[1]} um in the abstract")

# pins: each label names the pin shape under it
gds_pins = collections.defaultdict(list)
unnamed = collections.defaultdict(set)
for layer_name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    label_layer = layout.find_layer(number, LABEL)
    if pin_layer is None:
        continue
    shapes = [rounded(shape.bbox(), dbu) for shape in top.shapes(pin_layer).each()]
    named = set()
    labels = [] if label_layer is None else [shape for shape in top.shapes(label_layer).each() if shape.is_text()]
    for label in labels:
        x, y = label.text_pos.x * dbu, label.text_pos.y * dbu
        under = [box for box in shapes if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                 and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
        if not under:
            fail(f"label {label.text_string} on {layer_name} lies on no pin shape")
            continue
        for box in under:
            gds_pins[label.text_string].append((layer_name, box))
            named.add(box)
    unnamed[layer_name] = set(shapes) - named

supplies = {"VDD", "VSS"}
for name, shapes in sorted(abstract_pins.items()):
    found = gds_pins.get(name, [])
    for layer_name, box in shapes:
        if any(layer == layer_name and same(box, other) for layer, other in found):
            continue
        # A supply is labelled once a layer: its other straps are unlabelled pin shapes.
        if name in supplies and any(same(box, other) for other in unnamed[layer_name]):
            continue
        fail(f"pin {name} on {layer_name} at {box} is in the abstract but not in the GDS")
for name, shapes in sorted(gds_pins.items()):
    if name not in abstract_pins:
        fail(f"pin {name} is in the GDS but not in the abstract")
        continue
    for layer_name, box in shapes:
        if not any(layer == layer_name and same(box, other) for layer, other in abstract_pins[name]):
            fail(f"pin {name} on {layer_name} at {box} is in the GDS but not in the abstract")
supply_boxes = {(layer, box) for name in supplies for layer, box in abstract_pins.get(name, [])}
for layer_name, boxes in unnamed.items():
    for box in boxes:
        if not any(layer == layer_name and same(box, other) for layer, other in supply_boxes):
            fail(f"unlabelled pin shape on {layer_name} at {box} belongs to no supply pin of the abstract")

# layers: every metal that the layout uses is covered in the abstract
for layer_name, number in METALS.items():
    index = layout.find_layer(number, SHAPE)
    used = index is not None and not top.bbox(index).empty()
    if used and layer_name not in obstructions:
        fail(f"the GDS has shapes on {layer_name}, which the abstract does not obstruct")
    if not used and layer_name in obstructions:
        fail(f"the abstract obstructs {layer_name}, on which the GDS has no shape")

signal = sum(1 for name in abstract_pins if name not in supplies)
print(f"accept: GDS against the abstract: outline, {signal} signal pins, the supply pins and the metal layers")
if failures:
    print(f"accept: {len(failures)} checks failed against the GDS")
    sys.exit(1)
print("accept: the abstract agrees with the GDS")
