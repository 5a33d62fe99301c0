# Antenna values of an abstract's pins, from the routed database
# write_abstract_lef states no antenna values, so a router or checker above
# the block sees neither the gates behind an input nor the driver behind an
# output. Each signal pin gets the gate and diffusion area of every cell pin
# on its net inside the block, and the net's own metal and cut area per layer.
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def layer_areas(net):
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if not shape.isVia():
                name = segment.layer.getName()
                metal[name] = metal.get(name, 0.0) + shape.getDX() * shape.getDY() / (dbu * dbu)
                continue
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "CUT":
                    name = layer.getName()
                    cut[name] = cut.get(name, 0.0) + box.getDX() * box.getDY() / (dbu * dbu)
    return metal, cut


antennas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _ in mterm.getDiffArea():
            diffusion += area
        if mterm.hasDefaultAntennaModel():
            for area, _ in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
    metal, cut = layer_areas(net)
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        sys.exit(f"abstract_antennas: pin {bterm.getName()} has no shape")
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    lines = []
    for name, area in sorted(metal.items()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;")
    for name, area in sorted(cut.items()):
        lines.append(f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
    antennas[bterm.getName()] = lines

# Insertion after each pin's USE line
with open(args.lef) as file:
    text = file.read().split("\n")
out = []
pin = None
written = 0
for line in text:
    if "ANTENNA" in line:
        sys.exit("abstract_antennas: the LEF already has antenna values")
    match = re.match(r"^\s*PIN (\S+)\s*$", line)
    if match:
        pin = match.group(1)
    out.append(line)
    if pin is not None and re.match(r"^\s*USE ", line):
        out.extend(antennas.get(pin, []))
        written += pin in antennas
        pin = None
if written != len(antennas):
    sys.exit(f"abstract_antennas: {len(antennas)} signal pins in the database, {written} annotated in the LEF")
with open(args.lef, "w") as file:
    file.write("\n".join(out))
gates = sum(1 for lines in antennas.values() if any("GATEAREA" in l for l in lines))
print(f"abstract_antennas: {written} pins annotated, {gates} with gate area")
