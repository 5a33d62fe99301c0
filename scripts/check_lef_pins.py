"""Holds the pins and outline of an abstract LEF to the database it was written from (openroad -python)."""
import argparse
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--odb", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"check_lef_pins: ERROR {message}")
    sys.exit(2)


# Database
for path in (arguments.lef, arguments.odb):
    try:
        open(path).close()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{arguments.odb} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

layout = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is None:
                fail(f"pin {bterm.getName()} has a shape without a layer")
            shapes.append((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                           box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    gate = 0.0
    diffusion = 0.0
    net = bterm.getNet()
    if net is not None and net.getSigType() not in ("POWER", "GROUND"):
        for iterm in net.getITerms():
            diffusion += sum(area for area, _ in iterm.getMTerm().getDiffArea())
            if iterm.getMTerm().hasDefaultAntennaModel():
                gate += sum(area for area, _ in iterm.getMTerm().getDefaultAntennaModel().getGateArea())
    layout[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": sorted(shapes),
                               "gate": gate, "diffusion": diffusion}

# Abstract
# Read one statement a line, as write_abstract_lef writes it. A line that is not understood stops the check, so
# that no pin is skipped unseen.
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MANUFACTURINGGRID")
MACRO_KEYWORDS = ("FOREIGN", "CLASS", "SYMMETRY", "SITE")
PIN_KEYWORDS = ("SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL")


def microns(text, line_number):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-3:
        fail(f"{arguments.lef} line {line_number}: {text} um is off the {1 / dbu} um grid")
    return round(value)


def box_text(shape):
    layer_name, x0, y0, x1, y1 = shape
    return f"{layer_name} ({x0 / dbu:g} {y0 / dbu:g}) ({x1 / dbu:g} {y1 / dbu:g})"


macro = None
size = None
pins = {}
pin = None
layer = None
in_macro = False
in_obstruction = False
with open(arguments.lef) as stream:
    for line_number, line in enumerate(stream, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if not in_macro:
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{arguments.lef} holds more than one macro")
                macro = words[1]
                in_macro = True
            elif keyword not in HEADER_KEYWORDS:
                fail(f"{arguments.lef} line {line_number} not understood: {line.strip()}")
        elif in_obstruction:
            if keyword == "END":
                in_obstruction = False
            elif keyword not in ("LAYER", "RECT"):
                fail(f"{arguments.lef} line {line_number} not understood in OBS: {line.strip()}")
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["gate" if keyword == "ANTENNAGATEAREA" else "diffusion"] += float(words[1])
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    fail(f"{arguments.lef} line {line_number}: RECT before any LAYER")
                x0, y0, x1, y1 = (microns(word, line_number) for word in words[1:])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END" and len(words) == 1:
                layer = None
            elif keyword == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif keyword not in PIN_KEYWORDS:
                fail(f"{arguments.lef} line {line_number} not understood in PIN {pin['name']}: {line.strip()}")
        elif keyword == "PIN":
            if words[1] in pins:
                fail(f"{arguments.lef} line {line_number}: pin {words[1]} a second time")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "gate": 0.0, "diffusion": 0.0}
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (microns(words[1], line_number), microns(words[3], line_number))
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            in_macro = False
        elif keyword not in MACRO_KEYWORDS:
            fail(f"{arguments.lef} line {line_number} not understood in MACRO {macro}: {line.strip()}")
if macro is None or size is None or in_macro or pin is not None:
    fail(f"{arguments.lef} holds no complete macro with a SIZE")

# Comparison
faults = []
if macro != block.getName():
    faults.append(f"macro {macro}, database block {block.getName()}")
if size != (die.dx(), die.dy()):
    faults.append(f"size {size[0] / dbu:g} by {size[1] / dbu:g} um, die {die.dx() / dbu:g} by {die.dy() / dbu:g} um")
for name in sorted(set(layout) - set(pins)):
    faults.append(f"pin {name}: in the database, not in the LEF")
for name in sorted(set(pins) - set(layout)):
    faults.append(f"pin {name}: in the LEF, not in the database")
for name in sorted(set(pins) & set(layout)):
    claimed = pins[name]
    actual = layout[name]
    if claimed["direction"] != actual["direction"]:
        faults.append(f"pin {name}: direction {claimed['direction']} in the LEF, {actual['direction']} in the database")
    if claimed["use"] != actual["use"]:
        faults.append(f"pin {name}: use {claimed['use']} in the LEF, {actual['use']} in the database")
    # Antenna values as the level above sees them: the gates and diffusion on the pin's net
    for kind in ("gate", "diffusion"):
        if abs(claimed[kind] - actual[kind]) > 1e-4 + 1e-4 * actual[kind]:
            faults.append(f"pin {name}: {kind} area {claimed[kind]:.4f} um2 in the LEF, {actual[kind]:.4f} um2 in the"
                          f" database")
    lef_shapes = defaultdict(int)
    for shape in claimed["shapes"]:
        lef_shapes[shape] += 1
    db_shapes = defaultdict(int)
    for shape in actual["shapes"]:
        db_shapes[shape] += 1
    for shape in sorted(set(lef_shapes) | set(db_shapes)):
        if lef_shapes[shape] > db_shapes[shape]:
            faults.append(f"pin {name}: LEF shape {box_text(shape)} is not in the database")
        elif lef_shapes[shape] < db_shapes[shape]:
            faults.append(f"pin {name}: database shape {box_text(shape)} is not in the LEF")

shapes = sum(len(pin["shapes"]) for pin in pins.values())
gates = sum(1 for pin in pins.values() if pin["gate"] > 0)
drivers = sum(1 for pin in pins.values() if pin["diffusion"] > 0)
for fault in faults[:20]:
    print(f"check_lef_pins: {macro}: {fault}")
if len(faults) > 20:
    print(f"check_lef_pins: {macro}: and {len(faults) - 20} more")
verdict = "FAIL" if faults else "PASS"
print(f"check_lef_pins: {macro}: {len(pins)} pins with {shapes} shapes against {len(layout)} block terminals,"
      f" {gates} with gate and {drivers} with diffusion area, {len(faults)} faults  {verdict}")
sys.exit(1 if faults else 0)
