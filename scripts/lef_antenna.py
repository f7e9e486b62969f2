# Antenna values for the abstract LEF

import sys
import re

import odb

if len(sys.argv) != 3:
    sys.exit("usage: lef_antenna.py FINAL.odb ABSTRACT.lef")
odb_path, lef_path = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# Sum the gate and diffusion areas on a port's net
def pin_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


# Sum the block's own wire area by layer
def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            areas[layer] = areas.get(layer, 0.0) + shape.getDX() * shape.getDY() / dbu / dbu
    return areas


# Insert the values after each signal pin's USE line
with open(lef_path) as lef:
    lines = lef.readlines()
if any("ANTENNA" in line for line in lines):
    sys.exit(f"lef_antenna: {lef_path} already has antenna values")

output = []
pin = None
written = 0
largest_gate = (0.0, "")
largest_metal = (0.0, "")
for line in lines:
    output.append(line)
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"\s*USE\s+(SIGNAL|CLOCK)\s*;", line)
    if not match or pin is None:
        continue
    bterm = block.findBTerm(pin)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"lef_antenna: pin {pin} has no net in {odb_path}")
    net = bterm.getNet()
    gate, diffusion = pin_areas(net)
    if gate == 0.0 and diffusion == 0.0:
        sys.exit(f"lef_antenna: pin {pin} reaches no gate and no diffusion")
    for layer, area in sorted(wire_areas(net).items()):
        output.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;\n")
        if area > largest_metal[0]:
            largest_metal = (area, f"{pin} {layer}")
    if gate > 0.0:
        output.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
    if diffusion > 0.0:
        output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
    if gate > largest_gate[0]:
        largest_gate = (gate, pin)
    written += 1
    pin = None

if written == 0:
    sys.exit(f"lef_antenna: no signal pin found in {lef_path}")

with open(lef_path, "w") as lef:
    lef.writelines(output)

print(f"lef_antenna: {written} signal pins")
print(f"lef_antenna: largest gate area {largest_gate[0]:.4f} um2 at {largest_gate[1]}")
print(f"lef_antenna: largest wire area {largest_metal[0]:.4f} um2 at {largest_metal[1]}")
