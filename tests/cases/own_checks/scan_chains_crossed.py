#!/usr/bin/env python3
"""Copies a gate netlist with the SCD nets of two scan flops exchanged, so two chains cross."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--first", required=True, help="scan flop as the netlist names it, without the escape")
parser.add_argument("--second", required=True)
arguments = parser.parse_args()

text = arguments.netlist.read_text()


def scan_pin(instance):
    name = re.escape("\\" + instance + " ") + "|" + re.escape(instance) + r"\b"
    found = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(?:" + name + r")\s*\((.*?)\);", text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"{instance}: {len(found)} scan flops of that name in {arguments.netlist}")
    pin = re.search(r"\.SCD\(([^()]*)\)", found[0].group(1))
    if pin is None:
        sys.exit(f"{instance} has no SCD connection")
    return found[0].start(1) + pin.start(1), found[0].start(1) + pin.end(1), pin.group(1)


first = scan_pin(arguments.first)
second = scan_pin(arguments.second)
low, high = sorted([(first, second[2]), (second, first[2])], key=lambda entry: entry[0][0])
text = text[:low[0][0]] + low[1] + text[low[0][1]:high[0][0]] + high[1] + text[high[0][1]:]
arguments.out.write_text(text)
print(f"{arguments.first}: SCD now on {second[2].strip()}")
print(f"{arguments.second}: SCD now on {first[2].strip()}")
