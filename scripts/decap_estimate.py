#!/usr/bin/env python3
# Decoupling estimate

import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

USAGE = "usage: decap_estimate.py FINAL.odb SIGNOFF_REPORT.json WORK_DIR"
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
CORNERS = (
    ("slow", "mos_ss", 1.08, 125),
    ("typical", "mos_tt", 1.20, 25),
)
FREQUENCIES = (1e6, 1e7)
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def scan_fill(database_path):
    from openroad import Design, Tech

    # Keep the Tech object referenced, since readDb crashes once Python has collected it.
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {database_path}")
    site_width = block.getRows()[0].getSite().getWidth()
    site_height = block.getRows()[0].getSite().getHeight()
    dbu = block.getDbUnitsPerMicron()
    print(f"scan: {block.getName()}, site {site_width / dbu} x {site_height / dbu} um", flush=True)

    # Collect fill instances by row height
    masters = Counter()
    decaps = Counter()
    rows = defaultdict(list)
    for instance in block.getInsts():
        name = instance.getMaster().getName()
        if name in DECAPS:
            decaps[name] += 1
        if not name.startswith("sg13g2_fill_"):
            continue
        box = instance.getBBox()
        masters[name] += 1
        rows[box.yMin()].append((box.xMin(), box.xMax()))
    print(f"scan: fill {dict(masters)}, decap {dict(decaps)}", flush=True)

    # Merge abutting fill into runs
    runs = []
    for y, spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for left, right in spans[1:]:
            if left != end:
                runs.append((start, y, (end - start) // site_width))
                start = left
            end = right
        runs.append((start, y, (end - start) // site_width))
    runs.sort(key=lambda run: -run[2])

    widths = {name: block.getDataBase().findMaster(name).getWidth() // site_width
              for name in list(masters) + list(DECAPS)}
    return {
        "site_um": [site_width / dbu, site_height / dbu],
        "masters": dict(masters),
        "decaps": dict(decaps),
        "sites": widths,
        "runs": Counter(run[2] for run in runs),
        "largest": [(x / dbu, y / dbu, sites) for x, y, sites in runs[:5]],
    }


def kit_files():
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    return {
        "netlist": need_file(os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")),
        "models": need_file(os.path.join(kit, "libs.tech/ngspice/models/cornerMOSlv.lib")),
        "osdi": [need_file(os.path.join(kit, "libs.tech/ngspice/osdi", name))
                 for name in ("psp103.osdi", "psp103_nqs.osdi")],
        "liberty": need_file(os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")),
        "lef": need_file(os.path.join(platform, "lef/sg13g2_stdcell.lef")),
    }


def measure_decaps(files, work):
    netlist, models, osdi = files["netlist"], files["models"], files["osdi"]
    liberty, lef = files["liberty"], files["lef"]
    os.makedirs(work, exist_ok=True)

    # Check the cells in the netlist and the corners in the models
    netlist_text = open(netlist).read()
    for cell in DECAPS:
        if not re.search(rf"^\.subckt {cell} VDD VSS\s*$", netlist_text, re.M | re.I):
            fail(f"{cell} VDD VSS not in {netlist}")
    model_text = open(models).read()
    for _, section, _, _ in CORNERS:
        if not re.search(rf"^\.lib {section}\s*$", model_text, re.M | re.I):
            fail(f"section {section} not in {models}")

    # Read area and leakage from Liberty and LEF
    liberty_text = open(liberty).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', liberty_text)
    scale = {"pW": 1.0, "nW": 1e3, "uW": 1e6}.get(unit.group(1) if unit else "")
    if scale is None:
        fail(f"no leakage_power_unit in {liberty}")
    lef_text = open(lef).read()
    cells = {}
    for cell in DECAPS:
        block = re.search(rf"cell \({cell}\) \{{(.*?)\n  \}}", liberty_text, re.S)
        size = re.search(rf"MACRO {cell}\n.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S)
        if not block or not size:
            fail(f"{cell} not in {liberty} or {lef}")
        area = re.search(r"\barea : ([\d.]+);", block.group(1))
        leakage = re.search(r"cell_leakage_power : ([\d.]+);", block.group(1))
        if not area or not leakage:
            fail(f"{cell} has no area or cell_leakage_power in {liberty}")
        lef_area = float(size.group(1)) * float(size.group(2))
        if abs(lef_area - float(area.group(1))) > 1e-4:
            fail(f"{cell} area {area.group(1)} in Liberty, {lef_area:.4f} in LEF")
        cells[cell] = {"area": lef_area, "leakage_pw": float(leakage.group(1)) * scale}
        print(f"cell: {cell} area {lef_area:.4f} um2 (LEF and Liberty), "
              f"leakage {cells[cell]['leakage_pw']:.1f} pW slow", flush=True)

    # Measure each corner in ngspice
    for corner, section, volts, celsius in CORNERS:
        deck = os.path.join(work, f"decap_{corner}.cir")
        lines = [f"decap {corner}",
                 f".lib {models} {section}",
                 f".include {netlist}",
                 f".temp {celsius}"]
        for index, cell in enumerate(DECAPS):
            lines += [f"V{index} vdd{index} 0 dc {volts} ac 1", f"X{index} vdd{index} 0 {cell}"]
        lines += [".control"] + [f"pre_osdi {path}" for path in osdi]
        lines += [f"ac dec 1 {FREQUENCIES[0]} {FREQUENCIES[1]}"]
        for index, cell in enumerate(DECAPS):
            lines += [f"let cap{index} = -imag(i(V{index})) / (2 * pi * real(frequency))",
                      f"echo MEASURE {cell} cap $&cap{index}"]
        lines += ["op"]
        for index, cell in enumerate(DECAPS):
            lines += [f"let leak{index} = -i(V{index}) * {volts}",
                      f"echo MEASURE {cell} leak $&leak{index}"]
        lines += [".endc", ".end"]
        with open(deck, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        print(f"ngspice: {corner} ({section}, {volts} V, {celsius} C)", flush=True)
        run = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True)
        with open(deck.replace(".cir", ".log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0 or re.search(r"^\s*error", run.stdout + run.stderr, re.M | re.I):
            fail(f"ngspice failed on {deck}, see {deck.replace('.cir', '.log')}")
        for cell in DECAPS:
            found = {}
            for kind in ("cap", "leak"):
                match = re.search(rf"^MEASURE {cell} {kind} (.+)$", run.stdout, re.M)
                try:
                    found[kind] = [float(value) for value in match.group(1).split()]
                except (AttributeError, ValueError):
                    fail(f"no {kind} measurement of {cell} at {corner}, see {deck.replace('.cir', '.log')}")
            low, high = found["cap"]
            if not (low > 0 and abs(high - low) < 0.01 * low):
                fail(f"{cell} at {corner} is not a capacitance: {low:.4g} F at 1 MHz, {high:.4g} F at 10 MHz")
            cells[cell][f"{corner}_ff"] = low * 1e15
            cells[cell][f"{corner}_leak_pw"] = found["leak"][0] * 1e12
            print(f"ngspice: {cell} {low * 1e15:.2f} fF, {found['leak'][0] * 1e12:.1f} pW", flush=True)
    return cells


def run_openroad(script, arguments, prefixes):
    # Run one of these scripts in OpenROAD's Python and take its RESULT line.
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(script)]
    process = subprocess.Popen(command + list(arguments),
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    result = None
    own = os.path.splitext(os.path.basename(script))[0]
    for line in process.stdout:
        if line.startswith("RESULT "):
            result = json.loads(line[7:])
        elif line.startswith(tuple(prefixes) + (own, "[ERROR", "Traceback", "  ", "Error")):
            print(line.rstrip(), flush=True)
    if process.wait() != 0 or result is None:
        return None
    return result


def read_power(report_path):
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    try:
        internal = figures["internal_power_mw"] * 1e-3
        switching = figures["switching_power_mw"] * 1e-3
        leakage = figures["leakage_power_mw"] * 1e-3
        period = figures["period_clk_ns"] * 1e-9
        total_text = next(item["text"] for item in report["checks"]["power"]["items"]
                          if item["name"] == "total")
    except (KeyError, TypeError, StopIteration):
        fail(f"no power figures or period_clk_ns in {report_path}")
    if "slow_1p08V_125C" not in total_text:
        fail(f"power in {report_path} is not at slow_1p08V_125C: {total_text}")
    return {"internal": internal, "switching": switching, "leakage": leakage,
            "period": period, "volts": CORNERS[0][2]}


def main():
    if len(sys.argv) != 4:
        fail(USAGE)
    database_path, report_path, work = sys.argv[1:4]
    files = kit_files()
    need_file(database_path)
    need_file(report_path)
    cells = measure_decaps(files, work)

    # Scan fill in the database
    print(f"openroad: scan {database_path}", flush=True)
    fill = run_openroad(__file__, ["--scan", database_path], ("scan", PROGRAM))
    if fill is None:
        fail(f"openroad could not scan {database_path}")
    if not fill["masters"]:
        fail(f"no sg13g2_fill_* cells in {database_path}")
    runs = {int(sites): count for sites, count in fill["runs"].items()}
    site_area = fill["site_um"][0] * fill["site_um"][1]
    for cell in DECAPS:
        if abs(fill["sites"][cell] * site_area - cells[cell]["area"]) > 1e-4:
            fail(f"{cell} is not a whole number of sites")

    # Pack each run for the most typical capacitance
    sites4, sites8 = fill["sites"][DECAPS[0]], fill["sites"][DECAPS[1]]
    gain4, gain8 = cells[DECAPS[0]]["typical_ff"], cells[DECAPS[1]]["typical_ff"]
    best = [(0.0, 0, 0)]
    for length in range(1, max(runs) + 1):
        options = [best[length - 1]]
        if length >= sites4:
            value, count4, count8 = best[length - sites4]
            options.append((value + gain4, count4 + 1, count8))
        if length >= sites8:
            value, count4, count8 = best[length - sites8]
            options.append((value + gain8, count4, count8 + 1))
        best.append(max(options, key=lambda option: (round(option[0], 9), -option[1] - option[2])))
    placed4 = sum(count * best[length][1] for length, count in runs.items())
    placed8 = sum(count * best[length][2] for length, count in runs.items())
    total_sites = sum(length * count for length, count in runs.items())
    short_sites = sum(length * count for length, count in runs.items() if length < sites4)

    # Read the dynamic power of the slow corner
    power_figures = read_power(report_path)
    internal, switching = power_figures["internal"], power_figures["switching"]
    leakage = power_figures["leakage"]
    power = internal + switching
    volts = power_figures["volts"]
    frequency = 1 / power_figures["period"]
    switched = power / (volts ** 2 * frequency)
    charge = power / (volts * frequency)

    # Print the tables
    print()
    print("Decap cells")
    print(f"{'cell':16} {'area um2':>9} {'slow fF':>8} {'fF/um2':>7} {'typ fF':>8} {'fF/um2':>7}"
          f" {'slow leak pW':>12} {'ngspice pW':>10}")
    for cell in DECAPS:
        data = cells[cell]
        print(f"{cell:16} {data['area']:9.4f} {data['slow_ff']:8.2f} {data['slow_ff'] / data['area']:7.3f}"
              f" {data['typical_ff']:8.2f} {data['typical_ff'] / data['area']:7.3f}"
              f" {data['leakage_pw']:12.1f} {data['slow_leak_pw']:10.1f}")

    print()
    print("Fill in the final database")
    print(f"{'master':16} {'sites':>5} {'count':>8} {'area um2':>12}")
    fill_area = 0.0
    for name, count in sorted(fill["masters"].items()):
        area = count * fill["sites"][name] * site_area
        fill_area += area
        print(f"{name:16} {fill['sites'][name]:5} {count:8} {area:12.1f}")
    print(f"{'total':16} {'':5} {sum(fill['masters'].values()):8} {fill_area:12.1f}")
    print(f"decap cells already placed: {sum(fill['decaps'].values())}")
    print(f"fill runs: {sum(runs.values())}, {total_sites} sites, "
          f"{short_sites} sites in runs shorter than {sites4} sites")
    print("largest runs: " + ", ".join(f"{sites} sites at ({x:.2f}, {y:.2f})"
                                       for x, y, sites in fill["largest"]))
    print(f"runs of 4 to {sites8 - 1} sites: {sum(c for n, c in runs.items() if sites4 <= n < sites8)}, "
          f"runs of {sites8} sites or more: {sum(c for n, c in runs.items() if n >= sites8)}")

    print()
    print("Decap in place of fill")
    print(f"{'cell':16} {'count':>8} {'sites':>9} {'area um2':>12} {'slow nF':>8} {'typ nF':>8} {'leak uW':>8}")
    possible = {"slow": 0.0, "typical": 0.0}
    leak_total = 0.0
    for cell, count in zip(DECAPS, (placed4, placed8)):
        data = cells[cell]
        possible["slow"] += count * data["slow_ff"] * 1e-6
        possible["typical"] += count * data["typical_ff"] * 1e-6
        leak_total += count * data["leakage_pw"] * 1e-6
        print(f"{cell:16} {count:8} {count * fill['sites'][cell]:9} {count * data['area']:12.1f}"
              f" {count * data['slow_ff'] * 1e-6:8.3f} {count * data['typical_ff'] * 1e-6:8.3f}"
              f" {count * data['leakage_pw'] * 1e-6:8.3f}")
    left = total_sites - placed4 * sites4 - placed8 * sites8
    print(f"{'total':16} {placed4 + placed8:8} {total_sites - left:9} "
          f"{(total_sites - left) * site_area:12.1f} {possible['slow']:8.3f} {possible['typical']:8.3f}"
          f" {leak_total:8.3f}")
    print(f"sites left as fill: {left}")

    print()
    print("Switched capacitance, slow corner")
    print("C_sw = P / (V^2 f), Q = P / (V f), P = internal + switching power")
    print(f"P = {internal * 1e3:.2f} + {switching * 1e3:.2f} = {power * 1e3:.2f} mW "
          f"(leakage {leakage * 1e3:.2f} mW left out), V = {volts} V, f = {frequency / 1e6:.2f} MHz")
    print(f"C_sw = {switched * 1e12:.1f} pF, Q = {charge * 1e12:.1f} pC per cycle")
    print(f"possible decap / C_sw = {possible['slow'] * 1e-9 / switched:.1f} (slow), "
          f"{possible['typical'] * 1e-9 / switched:.1f} (typical decap)")
    print(f"one cycle's charge from the decap alone would droop it by "
          f"{charge / (possible['slow'] * 1e-9) * 1e3:.0f} mV (slow)")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--scan":
        print("RESULT " + json.dumps(scan_fill(sys.argv[2])), flush=True)
        sys.exit(0)
    main()
