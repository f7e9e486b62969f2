# ECO instance count and frozen layout

import sys

import odb

LIMIT_PERCENT = 4.0
LEFT_OUT = ("fill", "decap", "tap")

base_path, eco_path = sys.argv[1:3]


def load(path):
    print(f"eco_count: reading {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"eco_count: cannot read {path}")
    return database.getChip().getBlock()


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def standard_cells(block):
    cells = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or any(word in master.getName() for word in LEFT_OUT):
            continue
        x, y = instance.getLocation()
        cells[instance.getName()] = (master.getName(), x, y, instance.getOrient())
    return cells


def macros(block):
    return {instance.getName(): (instance.getMaster().getName(), *instance.getLocation(), instance.getOrient())
            for instance in block.getInsts() if instance.getMaster().isBlock()}


def pins(block):
    shapes = {}
    for terminal in block.getBTerms():
        for pin in terminal.getBPins():
            for shape in pin.getBoxes():
                shapes.setdefault(terminal.getName(), []).append((shape.getTechLayer().getName(), box(shape)))
    return {name: sorted(found) for name, found in shapes.items()}


def grid(block):
    shapes = []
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
                shapes.append((net.getName(), layer, box(shape)))
    return sorted(shapes)


base = load(base_path)
eco = load(eco_path)
failures = []

# Count the touched standard cells
base_cells = standard_cells(base)
eco_cells = standard_cells(eco)
added = set(eco_cells) - set(base_cells)
removed = set(base_cells) - set(eco_cells)
kept = set(base_cells) & set(eco_cells)
resized = {name for name in kept if eco_cells[name][0] != base_cells[name][0]}
moved = {name for name in kept if eco_cells[name][1:] != base_cells[name][1:]}
touched = added | resized | moved
share = 100.0 * len(touched) / len(base_cells)
print(f"eco_count: base {len(base_cells)} standard cells, fill and taps aside")
print(f"eco_count: added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}")
print(f"eco_count: {len(touched)} distinct cells touched, {share:.2f}% of the base (limit {LIMIT_PERCENT}%)")
for name in sorted(touched)[:50]:
    kinds = [kind for kind, found in (("added", added), ("resized", resized), ("moved", moved)) if name in found]
    before = base_cells[name][0] if name in base_cells else "-"
    print(f"eco_count:   {name} {before} to {eco_cells[name][0]}, {' and '.join(kinds)}")
if share > LIMIT_PERCENT:
    failures.append(f"{share:.2f}% of the cells touched")

# Compare the outline
for name, read in (("die", "getDieArea"), ("core", "getCoreArea")):
    if box(getattr(base, read)()) != box(getattr(eco, read)()):
        failures.append(f"{name} area differs")
print("eco_count: outline compared")

# Compare the pins
base_pins = pins(base)
eco_pins = pins(eco)
for name in sorted(set(base_pins) | set(eco_pins)):
    if base_pins.get(name) != eco_pins.get(name):
        failures.append(f"pin {name} differs")
print(f"eco_count: {len(base_pins)} pins compared")

# Compare the SRAM places
base_macros = macros(base)
eco_macros = macros(eco)
for name in sorted(set(base_macros) | set(eco_macros)):
    if base_macros.get(name) != eco_macros.get(name):
        failures.append(f"macro {name} differs")
print(f"eco_count: {len(base_macros)} macros compared")

# Compare the power grid
base_grid = grid(base)
eco_grid = grid(eco)
if base_grid != eco_grid:
    failures.append(f"power grid differs ({len(base_grid)} shapes in the base, {len(eco_grid)} in the ECO)")
print(f"eco_count: {len(base_grid)} grid shapes compared")

for failure in failures:
    print(f"eco_count: FAIL {failure}")
if failures:
    sys.exit(1)
print("eco_count: PASS")
