# Layer density report

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer composition and kit rule names, as the kit's density deck builds them.
# Each rule is (name in the kit, key in the kit's rule JSON).
LAYERS = [
    {"name": "Activ", "add": ["Activ.drawing", "Activ.filler", "Activ.mask"], "subtract": [],
     "global": [("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1")],
     "window": [("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3")], "window_size": "AFil_g_w"},
    {"name": "GatPoly", "add": ["GatPoly.drawing", "GatPoly.filler"], "subtract": [],
     "global": [("GFil.g", "GFil_g"), None], "window": [None, None], "window_size": None},
    {"name": "Metal1", "add": ["Metal1.drawing", "Metal1.filler"], "subtract": ["Metal1.slit"],
     "global": [("M1.j", "M1_j"), ("M1.k", "M1_k")],
     "window": [("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k")], "window_size": "MFil_h_w"},
]
for number in range(2, 6):
    LAYERS.append(
        {"name": f"Metal{number}", "add": [f"Metal{number}.drawing", f"Metal{number}.filler"],
         "subtract": [f"Metal{number}.slit"],
         "global": [(f"M{number}.j", "Mn_j"), (f"M{number}.k", "Mn_k")],
         "window": [(f"M{number}Fil.h", "MFil_h"), (f"M{number}Fil.k", "MFil_k")],
         "window_size": "MFil_h_w"})
for number, prefix in ((1, "TM1"), (2, "TM2")):
    LAYERS.append(
        {"name": f"TopMetal{number}", "add": [f"TopMetal{number}.drawing", f"TopMetal{number}.filler"],
         "subtract": [f"TopMetal{number}.slit"],
         "global": [(f"{prefix}.c", f"{prefix}_c"), (f"{prefix}.d", f"{prefix}_d")],
         "window": [None, None], "window_size": None})

# Window for layers that have no window rule in the kit
FALLBACK_WINDOW_KEY = "MFil_h_w"

THREADS = 4
MERGE_TILE_UM = 200.0


def fail(message):
    print(f"layer_density: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"layer_density: {message}", flush=True)


# Read arguments
parser = argparse.ArgumentParser(description="Per-layer density of a GDS against the SG13G2 density rules")
parser.add_argument("gds")
parser.add_argument("--window", nargs="?", const=0.0, type=float, default=None, metavar="UM",
                    help="window edge in um, stepped by half a window; alone, the kit's rule window")
arguments = parser.parse_args()
if arguments.window is not None and arguments.window < 0:
    fail(f"window {arguments.window} um is negative")
start_time = time.time()

# Locate the kit files
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
klayout_tech = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
layer_properties_path = os.path.join(klayout_tech, "tech", "sg13g2.lyp")
deck_directory = os.path.join(klayout_tech, "tech", "drc", "rule_decks")
deck_path = os.path.join(deck_directory, "density.drc")
default_rules_path = os.path.join(deck_directory, "sg13g2_tech_default.json")
tech_rules_path = os.path.join(klayout_tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
for path in (layer_properties_path, deck_path, default_rules_path):
    if not os.path.isfile(path):
        fail(f"kit file {path} not found")

# Read layer numbers from the layer properties
progress(f"reading layer numbers from {layer_properties_path}")
layer_numbers = {}
for properties in ElementTree.parse(layer_properties_path).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source") or ""
    match = re.match(r"\s*(\d+)/(\d+)", source)
    if name and match:
        layer_numbers[name.strip()] = (int(match.group(1)), int(match.group(2)))

# Read rule values the way the deck does, tech values over the defaults
progress(f"reading density rules from {default_rules_path}")
with open(default_rules_path) as handle:
    rules = json.load(handle).get("drc_rules", {})
if os.path.isfile(tech_rules_path):
    progress(f"reading density rules from {tech_rules_path}")
    with open(tech_rules_path) as handle:
        rules.update(json.load(handle).get("drc_rules", {}))
with open(deck_path) as handle:
    deck_text = handle.read()


def rule_value(key):
    if key not in rules:
        fail(f"rule {key} is missing from the kit's rule JSON")
    if f"drc_rules['{key}']" not in deck_text:
        fail(f"rule {key} is not used by {deck_path}")
    return float(rules[key])


# Check every mapping and rule before reading the GDS
for layer in LAYERS:
    for name in layer["add"] + layer["subtract"]:
        if name not in layer_numbers:
            fail(f"layer {name} has no mapping in {layer_properties_path}")
    for rule in layer["global"] + layer["window"]:
        if rule:
            rule_value(rule[1])
    rule_value(layer["window_size"] or FALLBACK_WINDOW_KEY)

# Read the GDS
if not os.path.isfile(arguments.gds):
    fail(f"GDS {arguments.gds} not found")
progress(f"reading {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"expected one top cell, found {len(top_cells)}")
top = top_cells[0]
die = top.bbox()
if die.empty() or die.area() == 0:
    fail(f"top cell {top.name} is empty")
dbu = layout.dbu
die_area = die.area() * dbu * dbu
progress(f"die is top cell {top.name} bounding box {top.dbbox()}, {die_area:.1f} um2")


def layer_index(name):
    layer, datatype = layer_numbers[name]
    return layout.find_layer(layer, datatype)


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, area, unit, clip):
        self.areas[(column, row)] = area


# Merge the layer flat in tiles, keeping the merged pieces cut at the tile edges.
# One flat merge of the whole die took 94 s for the 9.5 million Activ shapes alone,
# while the tiles merge it on 4 threads in about 25 s.
def merge_in_tiles(layer):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.frame = top.dbbox()
    processor.tile_size(MERGE_TILE_UM, MERGE_TILE_UM)
    added = []
    subtracted = []
    for role, names in (("add", added), ("subtract", subtracted)):
        for name in layer[role]:
            index = layer_index(name)
            if index is not None:
                variable = f"{role}{len(names)}"
                processor.input(variable, layout, top.cell_index(), index)
                names.append(variable)
    pieces = db.Region()
    if not added:
        return pieces
    expression = "(" + " + ".join(added) + ")"
    if subtracted:
        expression = f"({expression} - ({' + '.join(subtracted)}))"
    processor.output("pieces", pieces)
    # Merge after the clip, as a clip by the tile box keeps overlapping shapes apart
    processor.queue(f"_output(pieces, ({expression} & _tile).merged)")
    processor.execute(f"merge {layer['name']}")
    return pieces


# Step windows from the lower left, with a last window ending on the upper right edge
def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    count = 1 + (high - low - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


# Measure each regular group of windows as tiles of half a window with a quarter-window border
def window_range(pieces, size_um):
    step = 2 * int(round(size_um / dbu / 4))
    size = 2 * step
    x_starts = window_starts(die.left, die.right, size, step)
    y_starts = window_starts(die.bottom, die.top, size, step)
    groups = []
    for x_group in (x_starts[:-1], x_starts[-1:]) if len(x_starts) > 1 else (x_starts,):
        for y_group in (y_starts[:-1], y_starts[-1:]) if len(y_starts) > 1 else (y_starts,):
            if x_group and y_group:
                groups.append((x_group, y_group))
    densities = []
    for x_group, y_group in groups:
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = THREADS
        processor.input("pieces", pieces)
        # Set the frame, or a single tile over region inputs spans the whole plane
        processor.frame = top.dbbox()
        processor.tile_origin((x_group[0] + step // 2) * dbu, (y_group[0] + step // 2) * dbu)
        processor.tile_size(step * dbu, step * dbu)
        processor.tile_border(step // 2 * dbu, step // 2 * dbu)
        processor.tiles(len(x_group), len(y_group))
        receiver = TileAreas()
        processor.output("areas", receiver)
        # Sum the clipped pieces without merging them again, as they do not overlap
        processor.queue(f"var window = pieces & _tile.sized({step // 2}); "
                        "window.merged_semantics = false; _output(areas, window.area)")
        processor.execute("windows")
        for (column, row), area in receiver.areas.items():
            x = x_group[0] + column * step
            y = y_group[0] + row * step
            window = db.Box(x, y, x + size, y + size) & die
            densities.append(area / window.area())
    if len(densities) != len(x_starts) * len(y_starts):
        fail(f"measured {len(densities)} windows, expected {len(x_starts) * len(y_starts)}")
    return min(densities), max(densities), len(densities)


def source_text(layer):
    text = " + ".join("%d/%d" % layer_numbers[name] for name in layer["add"])
    for name in layer["subtract"]:
        text += " - %d/%d" % layer_numbers[name]
    return text


def limit_text(rule):
    if rule is None:
        return "-"
    return f"{rule[0]} {100 * rule_value(rule[1]):.0f}"


def verdict(density, low_rule, high_rule):
    if low_rule and density < rule_value(low_rule[1]):
        return "low"
    if high_rule and density > rule_value(high_rule[1]):
        return "high"
    return "ok"


# Measure each layer
rows = []
notes = []
for layer in LAYERS:
    layer_start = time.time()
    progress(f"measuring {layer['name']} ({source_text(layer)})")
    present = [name for name in layer["add"] if layer_index(name) is not None]
    if not present:
        notes.append(f"{layer['name']} has no shapes in the GDS")
    pieces = merge_in_tiles(layer)
    pieces.merged_semantics = False
    area = pieces.area() * dbu * dbu
    progress(f"{layer['name']} merged into {pieces.count()} pieces in {time.time() - layer_start:.1f} s")
    density = area / die_area
    row = {"layer": layer, "area": area, "density": density}
    if arguments.window is not None:
        if arguments.window > 0:
            size_um = arguments.window
        elif layer["window_size"]:
            size_um = rule_value(layer["window_size"])
        else:
            size_um = rule_value(FALLBACK_WINDOW_KEY)
            notes.append(f"{layer['name']} has no window rule in the kit, "
                         f"window {size_um:.0f} um taken from {FALLBACK_WINDOW_KEY}")
        row["window"] = (size_um,) + window_range(pieces, size_um)
    rows.append(row)
    progress(f"{layer['name']} done in {time.time() - layer_start:.1f} s")

# Print the table
print()
print(f"Die {top.name} {top.dbbox()}, area {die_area:.1f} um2, GDS {arguments.gds}")
header = f"{'Layer':<10} {'GDS layers':<22} {'Area um2':>12} {'Die %':>7}"
if arguments.window is not None:
    header += f" {'Window um':>9} {'Windows':>7} {'Min %':>7} {'Max %':>7}"
header += f"  {'Global min/max (kit %)':<24} {'Window min/max (kit %)':<28} Die"
print(header)
print("-" * len(header))
for row in rows:
    layer = row["layer"]
    low_rule, high_rule = layer["global"]
    line = f"{layer['name']:<10} {source_text(layer):<22} {row['area']:>12.1f} {100 * row['density']:>7.2f}"
    if arguments.window is not None:
        size_um, lowest, highest, count = row["window"]
        line += f" {size_um:>9.0f} {count:>7} {100 * lowest:>7.2f} {100 * highest:>7.2f}"
    global_limits = f"{limit_text(low_rule)} / {limit_text(high_rule)}"
    window_limits = " / ".join(limit_text(rule) for rule in layer["window"])
    line += f"  {global_limits:<24} {window_limits:<28} {verdict(row['density'], low_rule, high_rule)}"
    print(line)
for note in notes:
    print(f"Note: {note}")
print(f"Rules from {deck_path}")
progress(f"finished in {time.time() - start_time:.1f} s")
