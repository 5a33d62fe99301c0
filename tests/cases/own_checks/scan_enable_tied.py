#!/usr/bin/env python3
"""Copies a gate netlist with the SCE pin of one scan flop tied to a constant."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--instance", required=True, help="scan flop as the netlist names it, without the escape")
parser.add_argument("--value", required=True, choices=("0", "1"))
arguments = parser.parse_args()

text = arguments.netlist.read_text()
name = re.escape("\\" + arguments.instance + " ") + "|" + re.escape(arguments.instance) + r"\b"
found = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(?:" + name + r")\s*\((.*?)\);", text, re.S | re.M))
if len(found) != 1:
    sys.exit(f"{arguments.instance}: {len(found)} scan flops of that name in {arguments.netlist}")
pin = re.search(r"\.SCE\(([^()]*)\)", found[0].group(1))
if pin is None:
    sys.exit(f"{arguments.instance} has no SCE connection")

# The old net keeps its driver and loses one load.
start = found[0].start(1) + pin.start(1)
end = found[0].start(1) + pin.end(1)
arguments.out.write_text(text[:start] + f"1'b{arguments.value}" + text[end:])
print(f"{arguments.instance}: SCE now on 1'b{arguments.value}, was {pin.group(1).strip()}")
