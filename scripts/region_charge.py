#!/usr/bin/env python3
# Region charge table

import json
import os
import re
import sys
from collections import Counter

from decap_estimate import (DECAPS, fail, kit_files, measure_decaps, need_file,
                            read_power, run_openroad)

USAGE = "usage: region_charge.py INSTANCES.tsv SIGNOFF_REPORT.json FINAL.odb RUN OUT.tsv WORK_DIR"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK = re.compile(r"^g_street\[(\d)\]\.u_street/g_bank\[(\d)\]\.u_bank/u_sram$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUDGET = 0.10


def find_regions(block):
    core = block.getCoreArea()
    banks = []
    for instance in block.getInsts():
        if instance.getMaster().getName() != SRAM:
            continue
        name = instance.getName().replace("\\", "")
        match = BANK.match(name)
        if not match:
            fail(f"bank {name} has no street and group in its name")
        box = instance.getBBox()
        halo = instance.getHalo()
        if halo is None:
            fail(f"bank {name} has no halo")
        banks.append((int(match.group(1)), int(match.group(2)),
                      box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    if len(banks) != 16:
        fail(f"expected 16 banks of {SRAM}, found {len(banks)}")

    # Bound the regions by the banks' halos
    # Groups 0 and 1 of street w sit below it and groups 2 and 3 above it.
    field_west = min(bank[2] for bank in banks)
    field_bottom = min(bank[3] for bank in banks)
    regions = [
        ("south", (core.xMin(), core.yMin(), core.xMax(), field_bottom)),
        ("west", (core.xMin(), field_bottom, field_west, core.yMax())),
    ]
    for street in range(4):
        lower = [bank for bank in banks if bank[0] == street and bank[1] < 2]
        upper = [bank for bank in banks if bank[0] == street and bank[1] >= 2]
        if len(lower) != 2 or len(upper) != 2:
            fail(f"street {street} has {len(lower)} banks below and {len(upper)} above")
        bottom = max(bank[5] for bank in lower)
        top = min(bank[3] for bank in upper)
        if top <= bottom:
            fail(f"street {street} has no room between its banks")
        regions.append((f"street_{street}", (field_west, bottom, core.xMax(), top)))
    return regions


def region_of(regions, x, y):
    for name, (x_min, y_min, x_max, y_max) in regions:
        if x_min <= x < x_max and y_min <= y < y_max:
            return name
    return None


def scan_layout(database_path, instances_path, strict):
    from openroad import Design, Tech

    # Keep the Tech object referenced, since readDb crashes once Python has collected it.
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {database_path}")
    dbu = block.getDbUnitsPerMicron()
    regions = find_regions(block)
    print(f"layout: {block.getName()}, " + ", ".join(
        f"{name} ({box[0] / dbu:.2f} {box[1] / dbu:.2f}) ({box[2] / dbu:.2f} {box[3] / dbu:.2f})"
        for name, box in regions), flush=True)

    # Give each instance its region
    # Each bank draws from the street that its pins face, whatever its middle lies in.
    placed = {}
    physical = {}
    decaps = {name: Counter() for name, _ in regions}
    for instance in block.getInsts():
        name = instance.getName().replace("\\", "")
        master = instance.getMaster().getName()
        if master == SRAM:
            region = f"street_{BANK.match(name).group(1)}"
        else:
            box = instance.getBBox()
            region = region_of(regions, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if region is None:
                fail(f"{name} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) lies in no region")
        placed[name] = region
        physical[name] = master in DECAPS or master.startswith("sg13g2_fill_")
        if master in DECAPS:
            decaps[region][master] += 1
    print(f"layout: {len(placed)} instances, "
          f"{sum(sum(count.values()) for count in decaps.values())} decap cells", flush=True)

    # Sum the dynamic power of each region
    totals = {name: {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0,
                     "sram_w": 0.0} for name, _ in regions}
    unmatched = {"table": 0, "table_w": 0.0, "table_first": "", "layout": 0, "layout_first": ""}
    seen = set()
    with open(instances_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{instances_path} line 1: expected columns {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                internal, switching, leakage = (float(value) for value in fields[2:5])
            except ValueError:
                fail(f"{instances_path} line {number}: cannot parse {line.rstrip()[:120]!r}")
            region = placed.get(fields[0])
            if region is None and strict:
                fail(f"{instances_path} line {number}: {fields[0]} is not in {database_path}")
            if region is None:
                unmatched["table"] += 1
                unmatched["table_w"] += internal + switching
                unmatched["table_first"] = unmatched["table_first"] or fields[0]
                continue
            seen.add(fields[0])
            region_totals = totals[region]
            if not fields[1].startswith("sg13g2_fill_") and fields[1] not in DECAPS:
                region_totals["cells"] += 1
            region_totals["internal_w"] += internal
            region_totals["switching_w"] += switching
            region_totals["leakage_w"] += leakage
            if fields[1] == SRAM:
                region_totals["sram_w"] += internal + switching
    # Decap and fill cells may be new to the layout, other cells only in a loose match
    missing = [name for name in placed if name not in seen and not physical[name]]
    if missing and strict:
        fail(f"{len(missing)} instances of {database_path} are not in {instances_path}, "
             f"first {missing[0]}")
    if missing:
        unmatched["layout"] = len(missing)
        unmatched["layout_first"] = missing[0]
    print(f"layout: {len(seen)} instances matched in {instances_path}", flush=True)

    return {
        "design": block.getName(),
        "unmatched": unmatched,
        "regions": [{"name": name, "box_um": [value / dbu for value in box],
                     "decaps": dict(decaps[name]), **totals[name]} for name, box in regions],
    }


def region_charges(instances_path, report_path, database_path, work, strict=True):
    files = kit_files()
    for path in (instances_path, report_path, database_path):
        need_file(path)
    power = read_power(report_path)
    cells = measure_decaps(files, work)

    print(f"openroad: regions of {database_path}", flush=True)
    layout = run_openroad(__file__, ["--layout", database_path, instances_path, "strict" if strict else "loose"],
                          ("layout",))
    if layout is None:
        fail(f"openroad could not read the regions of {database_path}")

    # Check that the table and the report come from one run
    volts = power["volts"]
    frequency = 1 / power["period"]
    dynamic = sum(region["internal_w"] + region["switching_w"] for region in layout["regions"])
    reported = power["internal"] + power["switching"]
    if abs(dynamic + layout["unmatched"]["table_w"] - reported) > 1e-3 * reported:
        fail(f"{instances_path} sums to {dynamic * 1e3:.3f} mW of dynamic power, "
             f"{report_path} gives {reported * 1e3:.3f} mW")

    for region in layout["regions"]:
        region["charge_pc"] = (region["internal_w"] + region["switching_w"]) / (volts * frequency) * 1e12
        region["sram_pc"] = region["sram_w"] / (volts * frequency) * 1e12
        region["target_pf"] = region["charge_pc"] / (BUDGET * volts)
    return {"volts": volts, "frequency": frequency, "cells": cells, "regions": layout["regions"],
            "charge_pc": dynamic / (volts * frequency) * 1e12, "unmatched": layout["unmatched"],
            "unmatched_pc": layout["unmatched"]["table_w"] / (volts * frequency) * 1e12}


def source_name(path):
    return "/".join(os.path.abspath(path).split("/")[-2:])


def main():
    if len(sys.argv) != 7:
        fail(USAGE)
    instances_path, report_path, database_path, run, output_path, work = sys.argv[1:7]
    result = region_charges(instances_path, report_path, database_path, work)
    volts = result["volts"]

    # Print the table
    print()
    print(f"Charge per cycle by region, slow corner, {volts} V, {result['frequency'] / 1e6:.2f} MHz")
    print(f"Target for a first-order droop of {BUDGET:.0%} of the supply, {BUDGET * volts * 1e3:.0f} mV")
    print(f"{'region':10} {'cells':>9} {'charge pC':>9} {'share':>6} {'of it SRAM pC':>13} {'target pF':>9}")
    for region in result["regions"]:
        print(f"{region['name']:10} {region['cells']:9} {region['charge_pc']:9.2f}"
              f" {region['charge_pc'] / result['charge_pc']:6.1%} {region['sram_pc']:13.2f}"
              f" {region['target_pf']:9.1f}")
    print(f"{'total':10} {sum(region['cells'] for region in result['regions']):9}"
          f" {result['charge_pc']:9.2f} {'':6} {sum(region['sram_pc'] for region in result['regions']):13.2f}"
          f" {sum(region['target_pf'] for region in result['regions']):9.1f}")

    # Write the table
    lines = [
        f"# Generated by scripts/region_charge.py from sign-off run {run}, "
        f"{source_name(instances_path)} on {source_name(database_path)}. Do not edit.",
        f"# Each target holds the first-order droop, charge over decap, to {BUDGET:.0%} of the "
        f"supply at the slow corner.",
        "setting\tvalue",
        f"supply_v\t{volts}",
        f"frequency_mhz\t{result['frequency'] / 1e6:.3f}",
        f"droop_budget\t{BUDGET}",
        "cell\tcapacitance_ff",
    ]
    for cell in sorted(result["cells"], key=lambda cell: -result["cells"][cell]["slow_ff"]):
        lines.append(f"{cell}\t{result['cells'][cell]['slow_ff']:.2f}")
    lines.append("region\tx_min_um\ty_min_um\tx_max_um\ty_max_um\tcells\tcharge_pc\ttarget_pf")
    for region in result["regions"]:
        box = "\t".join(f"{value:.3f}" for value in region["box_um"])
        lines.append(f"{region['name']}\t{box}\t{region['cells']}\t"
                     f"{region['charge_pc']:.3f}\t{region['target_pf']:.2f}")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"region_charge: wrote {output_path}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--layout":
        print("RESULT " + json.dumps(scan_layout(sys.argv[2], sys.argv[3], sys.argv[4] == "strict")),
              flush=True)
        sys.exit(0)
    main()
