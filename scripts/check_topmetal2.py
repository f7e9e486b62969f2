# TopMetal2 check

import sys

import klayout.db as db

# TopMetal2 in every datatype, and the TopVia2 cuts that would reach it
LAYERS = {134: "TopMetal2", 133: "TopVia2"}

if len(sys.argv) != 2:
    sys.exit("usage: check_topmetal2.py GDS")
gds_path = sys.argv[1]

print(f"check_topmetal2: reading {gds_path}")
layout = db.Layout()
layout.read(gds_path)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print(f"check_topmetal2: FAIL, expected one top cell, found {len(top_cells)}")
    sys.exit(1)
top = top_cells[0]

# Count shapes through the hierarchy
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in LAYERS:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        if shapes <= 5:
            box = iterator.shape().bbox().transformed(iterator.trans())
            print(f"check_topmetal2: {LAYERS[info.layer]} {info.layer}/{info.datatype} shape at "
                  f"{box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} in {layout.cell(iterator.cell_index()).name}")
        iterator.next()
    if shapes:
        print(f"check_topmetal2: {shapes} shapes on {LAYERS[info.layer]} {info.layer}/{info.datatype}")
    found += shapes

print(f"check_topmetal2: top cell {top.name}, {found} shapes on TopMetal2 or TopVia2")
if found:
    print("check_topmetal2: FAIL")
    sys.exit(1)
print("check_topmetal2: PASS")
