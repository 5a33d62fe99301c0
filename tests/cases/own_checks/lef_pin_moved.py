#!/usr/bin/env python3
"""Copies an abstract LEF with the shapes of one pin moved, as a view written before a pin move would show it."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
arguments = parser.parse_args()

lines = arguments.lef.read_text().splitlines(keepends=True)
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", arguments.pin]:
        inside = True
    elif words[:2] == ["END", arguments.pin]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = re.match(r"\s*", line).group(0)
        lines[number] = (f"{indent}RECT  {x0 + arguments.dx:g} {y0 + arguments.dy:g} "
                         f"{x1 + arguments.dx:g} {y1 + arguments.dy:g} ;\n")
        moved += 1
if moved == 0:
    sys.exit(f"{arguments.lef}: no RECT of pin {arguments.pin}")
arguments.out.write_text("".join(lines))
print(f"{arguments.pin}: {moved} shapes moved by ({arguments.dx:g}, {arguments.dy:g}) um")
