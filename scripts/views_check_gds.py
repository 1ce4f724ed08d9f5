import re
import sys

import klayout.db as db

views = sys.argv[1]
failures = []

# outline and pins from the abstract
lef = open(f"{views}/evm_slice.lef").read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
if not size or not pins:
    print(f"FAIL {views}/evm_slice.lef gives no SIZE or no PIN")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
try:
    layout.read(f"{views}/evm_slice.gds")
except Exception as error:
    print(f"FAIL {views}/evm_slice.gds does not read: {error}")
    sys.exit(1)

# exactly one top cell, named after the block, with the abstract's outline
tops = layout.top_cells()
print("top cells:", " ".join(cell.name for cell in tops))
if [cell.name for cell in tops] != ["evm_slice"]:
    failures.append("the top cell is not evm_slice alone")
    top = layout.cell("evm_slice")
else:
    top = tops[0]
if top is None:
    print("FAIL no cell evm_slice")
    sys.exit(1)
box = top.dbbox()
print(f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {width:.3f} x {height:.3f} um")
if (abs(box.left) > 0.001 or abs(box.bottom) > 0.001
        or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001):
    failures.append("outline differs from the abstract's")

# device layers from the cells' own layouts, every metal and via of the stack, pin labels
layers = {
    "well": (1, 0), "fin": (2, 0), "gate": (7, 0), "active": (11, 0),
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0),
}
empty = []
for name, (number, datatype) in layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or top.bbox_per_layer(index).empty():
        empty.append(f"{name} ({number}/{datatype})")
print(f"layers: {len(layers) - len(empty)} of {len(layers)} drawn")
if empty:
    failures.append("nothing drawn on " + ", ".join(empty))

labels = set()
for index in layout.layer_indexes():
    shapes = top.begin_shapes_rec(index)
    shapes.max_depth = 0
    while not shapes.at_end():
        if shapes.shape().is_text():
            labels.add(shapes.shape().text_string)
        shapes.next()
print(f"pin labels: {len(labels & pins)} of the abstract's {len(pins)} pins")
missing = sorted(pins - labels)
if missing:
    failures.append(f"{len(missing)} pins without a label, first {' '.join(missing[:5])}")

for failure in failures:
    print("FAIL", failure)
print("gds:", f"{len(failures)} failed" if failures else "pass")
sys.exit(1 if failures else 0)
