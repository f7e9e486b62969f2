# Frozen frame of the block

# Extract the outline, pin shapes, SRAM places and supply grid of a database, or
# compare a database with an extract:
#   openroad -python -exit -no_init scripts/frame.py extract ODB OUT.json
#   openroad -python -exit -no_init scripts/frame.py compare ODB REFERENCE.json
# The grid has some 86,000 shapes, so the extract keeps their count and a SHA-256 for
# each net and layer rather than the shapes themselves.

import hashlib
import json
import os
import sys

import odb

if len(sys.argv) != 4 or sys.argv[1] not in ("extract", "compare"):
    sys.exit("frame: use extract ODB OUT.json or compare ODB REFERENCE.json")
action, odb_path, json_path = sys.argv[1:4]


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


# Read the database
print(f"frame: reading {odb_path}")
database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None or database.getChip() is None:
    sys.exit(f"frame: cannot read {odb_path}")
block = database.getChip().getBlock()

# Collect the outline
frame = {
    "die": box(block.getDieArea()),
    "core": box(block.getCoreArea()),
    "pins": {},
    "macros": {},
    "grid": {},
}

# Collect the pin shapes
for terminal in block.getBTerms():
    shapes = []
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            shapes.append([shape.getTechLayer().getName(), *box(shape)])
    frame["pins"][terminal.getName()] = sorted(shapes)

# Collect the SRAM places
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        frame["macros"][instance.getName()] = [instance.getMaster().getName(), *instance.getLocation(),
                                               instance.getOrient()]

# Hash the grid by net and layer
grid = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getName()
            else:
                layer = shape.getTechLayer().getName()
            grid.setdefault(f"{net.getName()} {layer}", []).append(box(shape))
for key, shapes in sorted(grid.items()):
    text = "\n".join(" ".join(str(value) for value in shape) for shape in sorted(shapes))
    frame["grid"][key] = [len(shapes), hashlib.sha256(text.encode()).hexdigest()]
print(f"frame: {len(frame['pins'])} pins, {len(frame['macros'])} SRAMs, "
      f"{sum(count for count, _ in frame['grid'].values())} grid shapes")

if action == "extract":
    frame["generator"] = "scripts/frame.py extract"
    frame["source"] = os.environ.get("FRAME_SOURCE", odb_path)
    with open(json_path, "w") as stream:
        json.dump(frame, stream, indent=1, sort_keys=True)
        stream.write("\n")
    print(f"frame: wrote {json_path}")
    sys.exit(0)

# Compare with the extract
try:
    with open(json_path) as stream:
        reference = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"frame: cannot read {json_path}: {error}")
failures = []
for name in ("die", "core"):
    if frame[name] != reference.get(name):
        failures.append(f"{name} area {frame[name]} against {reference.get(name)}")
for part, label in (("pins", "pin"), ("macros", "SRAM"), ("grid", "grid")):
    found = frame[part]
    expected = reference.get(part)
    if not expected:
        failures.append(f"the extract has no {part}")
        continue
    for key in sorted(set(found) | set(expected)):
        if found.get(key) != expected.get(key):
            failures.append(f"{label} {key} differs")
    print(f"frame: {len(expected)} {part} compared")
for failure in failures[:40]:
    print(f"frame: FAIL {failure}")
if failures:
    print(f"frame: {len(failures)} differences from {json_path}")
    sys.exit(1)
print(f"frame: PASS, the outline, pins, SRAMs and grid equal {json_path}")
