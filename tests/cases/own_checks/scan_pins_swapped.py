#!/usr/bin/env python3
"""Copies a gate netlist with the D and SCD connections of one scan flop exchanged."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--instance", required=True, help="scan flop as the netlist names it, without the escape")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
name = re.escape("\\" + arguments.instance + " ") + "|" + re.escape(arguments.instance) + r"\b"
found = list(re.finditer(r"^(\s*sg13g2_sdf\w+\s+(?:" + name + r")\s*\()(.*?)(\);)", text, re.S | re.M))
if len(found) != 1:
    sys.exit(f"{arguments.instance}: {len(found)} scan flops of that name in {arguments.netlist}")
match = found[0]
pins = match.group(2)
data = re.search(r"\.D\(([^()]*)\)", pins)
scan = re.search(r"\.SCD\(([^()]*)\)", pins)
if data is None or scan is None:
    sys.exit(f"{arguments.instance} has no D and SCD connection")

# Each pin keeps its place in the list and takes the other pin's net.
edits = sorted([(data.span(1), scan.group(1)), (scan.span(1), data.group(1))])
swapped = pins[:edits[0][0][0]] + edits[0][1] + pins[edits[0][0][1]:edits[1][0][0]] + edits[1][1] + pins[edits[1][0][1]:]
arguments.out.write_text(text[:match.start(2)] + swapped + text[match.end(2):])
print(f"{arguments.instance}: D now on {scan.group(1).strip()}, SCD on {data.group(1).strip()}")
