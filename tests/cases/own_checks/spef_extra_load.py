#!/usr/bin/env python3
"""Copies a SPEF with extra grounded capacitance on one net, as a detour or a short to a large conductor would add."""
import argparse
import re
import sys
from pathlib import Path

UNITS = {"PF": 1.0, "FF": 1e-3}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--net", required=True, help="net as the SPEF names it, with its escapes")
parser.add_argument("--pf", type=float, required=True, help="capacitance to add, in pF")
arguments = parser.parse_args()

lines = arguments.spef.read_text().splitlines(keepends=True)
unit = next((line.split() for line in lines[:40] if line.startswith("*C_UNIT")), None)
if unit is None or unit[2].upper() not in UNITS:
    sys.exit(f"{arguments.spef}: no *C_UNIT in pF or fF")
added = arguments.pf / (float(unit[1]) * UNITS[unit[2].upper()])

# The net may be written through the name map.
key = arguments.net
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[1] == arguments.net:
        key = fields[0]
        break

heads = [index for index, line in enumerate(lines) if line.split()[:2] == ["*D_NET", key]]
if len(heads) != 1:
    sys.exit(f"{arguments.net}: {len(heads)} *D_NET entries in {arguments.spef}")
head = heads[0]
end = next(index for index in range(head, len(lines)) if lines[index].startswith("*END"))
section = next(index for index in range(head, end) if lines[index].startswith("*CAP"))
stop = next(index for index in range(section + 1, end + 1) if lines[index].startswith("*"))
entries = [lines[index].split() for index in range(section + 1, stop) if lines[index].strip()]
driver = next((fields[1] for fields in (lines[index].split() for index in range(head, section))
               if fields[:1] == ["*I"] and fields[2] == "O"), None)
if driver is None:
    sys.exit(f"{arguments.net} has no driver in {arguments.spef}")

# The load goes on the driver's pin, where a short or a long stub at the driver would put it.
total = float(lines[head].split()[2]) + added
lines[head] = f"*D_NET {key} {total:g}\n"
number = max(int(fields[0]) for fields in entries) + 1
lines.insert(stop, f"{number} {driver} {added:g}\n")
arguments.out.write_text("".join(lines))
print(f"{arguments.net} ({key}): {arguments.pf:g} pF added at {driver}, total {total * float(unit[1]) * UNITS[unit[2].upper()]:.4f} pF")
