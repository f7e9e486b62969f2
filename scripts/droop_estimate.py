#!/usr/bin/env python3
# Supply droop by region

import sys

from decap_estimate import fail
from region_charge import BUDGET, region_charges

USAGE = "usage: droop_estimate.py FINAL.odb INSTANCES.tsv SIGNOFF_REPORT.json WORK_DIR"


def main():
    if len(sys.argv) != 5:
        fail(USAGE)
    database_path, instances_path, report_path, work = sys.argv[1:5]
    result = region_charges(instances_path, report_path, database_path, work, strict=False)
    volts = result["volts"]
    cells = result["cells"]
    unmatched = result["unmatched"]

    # Add up each region's decap
    for region in result["regions"]:
        region["decap_pf"] = sum(count * cells[cell]["slow_ff"]
                                 for cell, count in region["decaps"].items()) / 1000
        region["droop_mv"] = (1000 * region["charge_pc"] / region["decap_pf"]
                              if region["decap_pf"] > 0 else float("inf"))
    decap_cells = sorted(cells, key=lambda cell: -cells[cell]["slow_ff"])

    # Print the table
    print()
    print(f"First-order droop by region, slow corner, {volts} V, {result['frequency'] / 1e6:.2f} MHz")
    print(f"droop = charge per cycle / decap capacitance, budget {BUDGET:.0%} of the supply, "
          f"{BUDGET * volts * 1e3:.0f} mV")
    print(f"{'region':10} {'charge pC':>9} {'of it SRAM':>10} "
          + " ".join(f"{cell:>14}" for cell in decap_cells)
          + f" {'decap pF':>9} {'droop mV':>9} {'%':>6}  verdict")
    for region in result["regions"]:
        verdict = "within" if region["droop_mv"] <= BUDGET * volts * 1e3 else "over"
        if region["decap_pf"] == 0:
            verdict = "no decap"
        print(f"{region['name']:10} {region['charge_pc']:9.2f} {region['sram_pc']:10.2f} "
              + " ".join(f"{region['decaps'].get(cell, 0):14}" for cell in decap_cells)
              + f" {region['decap_pf']:9.1f} {region['droop_mv']:9.1f}"
              f" {region['droop_mv'] / volts / 10:6.2f}  {verdict}")
    total_pf = sum(region["decap_pf"] for region in result["regions"])
    total_droop = 1000 * result["charge_pc"] / total_pf if total_pf > 0 else float("inf")
    print(f"{'total':10} {result['charge_pc']:9.2f} "
          f"{sum(region['sram_pc'] for region in result['regions']):10.2f} "
          + " ".join(f"{sum(region['decaps'].get(cell, 0) for region in result['regions']):14}"
                     for cell in decap_cells)
          + f" {total_pf:9.1f} {total_droop:9.1f} {total_droop / volts / 10:6.2f}")

    # Say what the estimate covers
    print()
    print("Covered: the internal and switching power of every instance in the table at the slow")
    print("corner, as charge per cycle, the 16 SRAMs included and each charged to the street that")
    print("its pins face, against the decap cells found in the layout at their ngspice capacitance.")
    print("Left out: the resistance and inductance of the grid, the package and the chip's supply,")
    print("the intrinsic capacitance of cells that do not switch and of the SRAM arrays, charge")
    print("shared between regions through the grid, and the shape of the current within the cycle.")
    if unmatched["table"]:
        print(f"Not in the layout: {unmatched['table']} instances of the table, "
              f"{result['unmatched_pc']:.2f} pC a cycle, left out (first {unmatched['table_first']}).")
    if unmatched["layout"]:
        print(f"Not in the table: {unmatched['layout']} cells of the layout, which draw nothing here "
              f"(first {unmatched['layout_first']}).")

    empty = [region["name"] for region in result["regions"] if region["decap_pf"] == 0]
    if empty:
        fail(f"no decap cells in {', '.join(empty)}")
    over = [region["name"] for region in result["regions"] if region["droop_mv"] > BUDGET * volts * 1e3]
    print(f"droop_estimate: {len(result['regions']) - len(over)} of {len(result['regions'])} regions "
          f"within {BUDGET:.0%}" + (f", over in {', '.join(over)}" if over else ""))


if __name__ == "__main__":
    main()
