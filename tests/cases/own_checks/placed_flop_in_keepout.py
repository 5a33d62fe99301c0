"""Copies a placed database with one flop moved into the keep-out below an SRAM (openroad -python)."""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--macro", default=r"_2P_512x32_", help="pattern of the SRAM master")
parser.add_argument("--instance", required=True, help="flop to move")
parser.add_argument("--gap", type=float, default=2.0, help="um between the flop and the SRAM's south edge")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

macros = [inst for inst in block.getInsts()
          if inst.getMaster().isBlock() and re.search(arguments.macro, inst.getMaster().getName())]
flop = block.findInst(arguments.instance)
if len(macros) != 1 or flop is None:
    sys.exit(f"{len(macros)} SRAMs match {arguments.macro}, flop {arguments.instance} "
             f"{'not ' if flop is None else ''}found")

# Centred under the SRAM, its top edge the gap below the south edge
macro = macros[0].getBBox()
master = flop.getMaster()
x = (macro.xMin() + macro.xMax() - master.getWidth()) // 2
y = macro.yMin() - int(arguments.gap * dbu) - master.getHeight()
before = flop.getLocation()
flop.setLocation(x, y)
odb.write_db(db, arguments.out)
print(f"{arguments.instance}: ({before[0] / dbu:.2f}, {before[1] / dbu:.2f}) to "
      f"({x / dbu:.2f}, {y / dbu:.2f}) um, {arguments.gap:g} um below {macros[0].getName()}")
