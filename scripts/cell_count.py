#!/usr/bin/env python3
# Cell count by unit

import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: cell_count.py SYNTH_STAT_TXT")

# Read each module's local cell list
modules = {}
current = None
with open(sys.argv[1]) as report:
    for line in report:
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            current = header.group(1)
            modules[current] = defaultdict(int)
            continue
        if line.startswith("design hierarchy") or line.startswith("=== design hierarchy"):
            current = None
            continue
        cell = re.match(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
        if cell and current is not None:
            modules[current][cell.group(2)] += int(cell.group(1))

if not modules:
    sys.exit("cell_count: no module statistics found")

# Group instances into units
units = defaultdict(lambda: defaultdict(int))
for name, cells in modules.items():
    module = name.split("$")[0]
    unit = "acq_lane" if module == "acq_lane" else module
    for cell, count in cells.items():
        if cell.startswith("RM_IHPSG13"):
            kind = "macros"
        elif "dfrbp" in cell or "sdfrbp" in cell:
            kind = "flops"
        elif "slgcp" in cell:
            kind = "gates"
        elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_tie"):
            kind = "buffers"
        else:
            kind = "logic"
        units[unit][kind] += count

# Print the table
kinds = ["logic", "flops", "gates", "buffers", "macros"]
print(f"{'unit':18s}" + "".join(f"{kind:>9s}" for kind in kinds) + f"{'total':>9s}")
totals = defaultdict(int)
for unit in sorted(units):
    row = units[unit]
    print(f"{unit:18s}" + "".join(f"{row[kind]:9d}" for kind in kinds) + f"{sum(row.values()):9d}")
    for kind in kinds:
        totals[kind] += row[kind]
print(f"{'total':18s}" + "".join(f"{totals[kind]:9d}" for kind in kinds) + f"{sum(totals.values()):9d}")
print(f"standard cells without buffers and ties: {totals['logic'] + totals['flops'] + totals['gates']}")
