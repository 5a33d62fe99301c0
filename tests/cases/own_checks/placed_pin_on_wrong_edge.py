"""Copies a placed database with one signal pin moved to the opposite edge of the die (openroad -python)."""
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--pin", required=True, help="port on the north or south edge")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

bterm = block.findBTerm(arguments.pin)
if bterm is None or len(bterm.getBPins()) != 1:
    sys.exit(f"{arguments.pin}: no port with exactly one pin")
bpin = bterm.getBPins()[0]

# Mirrored about the die's horizontal centre line, so the pin keeps its x and its depth into the die
shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
if not shapes or not any(y0 <= die.yMin() or y1 >= die.yMax() for _, _, y0, _, y1 in shapes):
    sys.exit(f"{arguments.pin} is not on the north or south edge")
for box in list(bpin.getBoxes()):
    odb.dbBox.destroy(box)
for layer, x0, y0, x1, y1 in shapes:
    odb.dbBox.create(bpin, layer, x0, die.yMin() + die.yMax() - y1, x1, die.yMin() + die.yMax() - y0)
odb.write_db(db, arguments.out)
print(f"{arguments.pin}: y {shapes[0][2] / dbu:.2f} to {(die.yMin() + die.yMax() - shapes[0][4]) / dbu:.2f} um")
