#!/usr/bin/env python3
"""Summary of the clock-tree reports of each level (tree_report.tcl at slow, typ and fast)."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK = re.compile(r"clock (\S+) sinks (\d+) insertion_min (\S+) insertion_mean (\S+) insertion_max (\S+) "
                   r"skew (\S+) slew_ps (\S+) at (\S+)$")
CELLS = re.compile(r"cells (\S+) (\S+) (\S+) L(\d+) (\d+)$")
POWER = re.compile(r"power (\S+) (\S+) (internal|switching|total) (\S+) mW$")
SINGLE = re.compile(r"power (registers|level_total) (\S+) mW$")
CELL_POWER = re.compile(r"cell_power (\S+) (\S+) (\S+) mW$")
SLACK = re.compile(r"(setup_wns|hold_wns) (\S+)$")
HEADER = re.compile(r"tree_report corner (\S+) odb (\S+) annotated_pins (\d+)$")


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    report = {"clocks": {}, "cells": [], "power": {}, "single": {}, "slack": {}, "cell_power": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := HEADER.match(line):
            report["header"] = match.groups()
        elif match := CLOCK.match(line):
            report["clocks"][match[1]] = [int(match[2])] + [float(match[i]) for i in range(3, 8)]
        elif match := CELLS.match(line):
            report["cells"].append((match[1], match[2], match[3], int(match[4]), int(match[5])))
        elif match := POWER.match(line):
            report["power"][(match[1], match[2], match[3])] = float(match[4])
        elif match := SINGLE.match(line):
            report["single"][match[1]] = float(match[2])
        elif match := CELL_POWER.match(line):
            report["cell_power"][(match[1], match[2])] = float(match[3])
        elif match := SLACK.match(line):
            report["slack"][match[1]] = float(match[2])
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if "header" not in report or not report["clocks"] or len(report["slack"]) != 2:
        raise Failure(f"{path} is incomplete")
    return report


def summary(directory, level):
    reports = {corner: read(directory / f"{level}_{corner}.txt") for corner in ("slow", "typ", "fast")}
    typ = reports["typ"]
    if "level_total" not in typ["single"] or not typ["power"]:
        raise Failure(f"{level}: the typical report has no power")
    lines = [f"{level}: {reports['slow']['header'][1]}", "",
             "| clock | sinks | insertion at slow (min/mean/max, ns) | skew at slow (ns) | worst clock-pin slew at typical (ps) |",
             "|---|---|---|---|---|"]
    for clock, (sinks, low, mean, high, skew, _) in reports["slow"]["clocks"].items():
        slew = typ["clocks"].get(clock, [0] * 6)[5]
        lines.append(f"| {clock} | {sinks} | {low:.3f} / {mean:.3f} / {high:.3f} | {skew:.3f} | {slew:.1f} |")

    counts = defaultdict(lambda: [0, 99, 0])
    for clock, kind, master, depth, count in typ["cells"]:
        entry = counts[(kind, master)]
        entry[0] += count
        entry[1] = min(entry[1], depth)
        entry[2] = max(entry[2], depth)
    lines += ["", "| kind | cell | count | levels | mW at typical |", "|---|---|---|---|---|"]
    for (kind, master), (count, low, high) in sorted(counts.items()):
        if (kind, master) not in typ["cell_power"]:
            raise Failure(f"{level}: no power for {kind} {master}")
        lines.append(f"| {kind} | {master} | {count} | {low} to {high} | {typ['cell_power'][(kind, master)]:.3f} |")

    power = defaultdict(float)
    for (clock, kind, field), value in typ["power"].items():
        if field == "total":
            power[kind] += value
    network = sum(power.values())
    lines += ["", "| class at typical | mW |", "|---|---|"]
    for kind, value in sorted(power.items()):
        lines.append(f"| clock network, {kind} | {value:.3f} |")
    lines.append(f"| clock network | {network:.3f} |")
    lines.append(f"| registers | {typ['single']['registers']:.3f} |")
    lines.append(f"| level | {typ['single']['level_total']:.3f} |")
    lines += ["", f"Worst setup slack at slow {reports['slow']['slack']['setup_wns']:.3f} ns, "
              f"worst hold slack at fast {reports['fast']['slack']['hold_wns']:.3f} ns.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--level", action="append", required=True)
    args = parser.parse_args()
    try:
        text = "\n".join(summary(args.dir, level) for level in args.level)
    except Failure as failure:
        print(f"tree summary: {failure}", file=sys.stderr)
        return 1
    (args.dir / "summary.md").write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
