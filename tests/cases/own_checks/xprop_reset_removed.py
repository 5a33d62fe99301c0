#!/usr/bin/env python3
"""Copies the RTL of design.json into a new tree with the reset of the stream output's beat count removed."""
import argparse
import json
import shutil
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
TARGET = "rtl/top/dsmac_stream_out.sv"
RESET_LINE = "      count <= '0;\n"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out", type=Path, help="new tree, given to tests/xprop/run.py as --root")
arguments = parser.parse_args()

design = json.loads((REPOSITORY / "design.json").read_text())
for name in design["files"]:
    (arguments.out / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(REPOSITORY / name, arguments.out / name)

# Exactly one line goes, or the copy would not carry the fault.
path = arguments.out / TARGET
lines = path.read_text().splitlines(keepends=True)
if lines.count(RESET_LINE) != 1:
    sys.exit(f"{TARGET} has {lines.count(RESET_LINE)} lines {RESET_LINE.strip()!r}, expected 1")
lines.remove(RESET_LINE)
path.write_text("".join(lines))
print(f"{path}: reset of count removed")
