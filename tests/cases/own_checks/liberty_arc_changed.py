#!/usr/bin/env python3
"""Copies a Liberty timing view with the values of one arc of one pin shifted, as a stale view would carry them."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lib", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True, help="setup_rising, hold_rising or rising_edge")
parser.add_argument("--related-pin", required=True)
parser.add_argument("--table", required=True, help="rise_constraint, fall_constraint, cell_rise or cell_fall")
parser.add_argument("--ns", type=float, required=True, help="added to every value of the table")
arguments = parser.parse_args()

lines = arguments.lib.read_text().splitlines(keepends=True)
pin = None
related = None
timing_type = None
table = None
changed = 0
for number, line in enumerate(lines):
    text = line.strip()
    if match := re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text):
        pin = match.group(1)
    elif re.match(r"timing\s*\(\s*\)", text):
        related = timing_type = table = None
    elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', text):
        related = match.group(1)
    elif match := re.match(r"timing_type\s*:\s*(\w+)", text):
        timing_type = match.group(1)
    elif match := re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text):
        table = match.group(1)
    elif text.startswith("values") and (pin, timing_type, related, table) == (
            arguments.pin, arguments.timing_type, arguments.related_pin, arguments.table):
        quoted = re.search(r'"([^"]*)"', line)
        shifted = ",".join(f"{float(value) + arguments.ns:.5f}" for value in quoted.group(1).split(","))
        lines[number] = line[:quoted.start(1)] + shifted + line[quoted.end(1):]
        changed += 1
if changed != 1:
    sys.exit(f"{arguments.lib}: {changed} tables match, expected exactly one")
arguments.out.write_text("".join(lines))
print(f"{arguments.pin} {arguments.timing_type} {arguments.related_pin} {arguments.table}: {arguments.ns:+g} ns")
