#!/usr/bin/env python3
"""Sign-off's per-instance power of one level, by class of cell."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["clock tree", "clock delay pads", "clock gates", "registers", "other logic", "SRAMs", "partitions",
           "fill and antenna"]

# Delay cells on the clock network: the tree builder's latency buffers
# (delaybuf_N_clock), the pads ahead of a root (clock_pad_core_N,
# eco_clock_pad_N, eco_core_pad_N, eco_ctl_pad_N) and the trunk's own
# (trunk_pad_N, core_tap_N_pad_N, scan_line_pin_N_pad_N).
PAD_NAME = re.compile(r"(^|/)(delaybuf_\d+_\w+|clock_pad_core_\d+|\w*_pad_\d+)$")

# Macro clock pins that the views do not flag as clocks (the partition's scan_clk)
MACRO_CLOCK_PIN = re.compile(r"(^|_)clk$", re.IGNORECASE)

# Tolerance of the sum against sign-off's total
TOLERANCE_MW = 1e-6


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.functions = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    # An SRAM or a hardened block: its outputs have no logic function
    def macro(self):
        return self.memory or bool(self.outputs()) and not any(pin in self.functions for pin in self.outputs())


def read_liberty(path, cells):
    """Pins, directions and cell kinds of every cell in one Liberty file."""
    if not path.is_file():
        raise Failure(f"Liberty {path} is missing")
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in open(path, errors="replace"):
        found = group.match(line)
        if found:
            kind, name = found.groups()
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, Cell(name))
                cell_depth = depth
            elif kind in ("pin", "bus", "bundle") and cell is not None and pin is None:
                pin = name
                pin_depth = depth
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                cell.sequential = True
            elif kind == "memory" and cell is not None:
                cell.memory = True
        else:
            found = attribute.match(line)
            if found and cell is not None:
                key, value = found.group(1), found.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif pin is not None and key == "direction":
                    cell.directions[pin] = value
                elif pin is not None and key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif pin is not None and key == "function":
                    cell.functions[pin] = value
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if depth != 0:
        raise Failure(f"{path}: braces do not balance")


def read_netlist(path):
    """Instances of a flat gate netlist: name to (cell, {pin: net})."""
    if not path.is_file():
        raise Failure(f"netlist {path} is missing")
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.MULTILINE)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    assignment = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
    for text in body.split(";"):
        text = text.strip()
        if not text or re.match(r"(wire|input|output|inout|supply0|supply1)\b", text):
            continue
        if text.startswith("assign"):
            found = assignment.match(text)
            if found is None:
                raise Failure(f"{path}: assignment not read: {text[:160]}")
            aliases[found.group(1)] = found.group(2)
            continue
        found = statement.match(text)
        if found is None:
            raise Failure(f"{path}: statement not read: {text[:160]}")
        cell, name, body_text = found.groups()
        pins = dict(connection.findall(body_text))
        if not pins and body_text.strip():
            raise Failure(f"{path}: connections not read: {text[:160]}")
        instances[name.lstrip("\\")] = (cell, pins)

    # A port that only renames a net (assign port = net) joins that net
    for cell, pins in instances.values():
        for pin, net in pins.items():
            seen = 0
            while net in aliases and seen < len(aliases):
                net = aliases[net]
                seen += 1
            pins[pin] = net
    return instances


def read_instances(path):
    """Sign-off's per-instance power in W: name to (cell, internal, switching, leakage, total)."""
    if not path.is_file():
        raise Failure(f"instance power {path} is missing")
    rows = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                watts = [float(value) for value in row[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line not read: {row}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, abs(watts[3])) + 1e-15:
                raise Failure(f"{path}:{number}: parts do not add up to the total: {row}")
            rows[row[0]] = (row[1], *watts)
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def clock_network(instances, cells):
    """Instances that carry a clock: the fan-in of every clock pin through buffers, muxes and gates."""
    drivers = {}
    loads = defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{name}: cell {cell_name} is in no Liberty")
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell.directions.get(pin)
            if direction is None:
                raise Failure(f"{name}: {cell_name} has no pin {pin} in its Liberty")
            if direction == "output":
                drivers[net] = name
            else:
                loads[net].append(name)

    pending = []
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if not net or cell.directions.get(pin) != "input":
                continue
            if pin in cell.clock_pins or cell.macro() and MACRO_CLOCK_PIN.search(pin):
                pending.append(net)

    network = set()
    clock_nets = set()
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in network:
            continue
        cell_name, pins = instances[driver]
        cell = cells[cell_name]
        if cell.sequential and not cell.clock_gate:
            continue
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input" and pins.get(pin)]
        if not inputs:
            # A tie cell on an unused macro clock pin
            clock_nets.discard(net)
            continue
        if cell.clock_gate:
            follow = [pin for pin in inputs if pin in cell.clock_pins]
        elif len(inputs) == 1:
            follow = inputs
        elif re.fullmatch(r"\(!S\*A0\)\+\(S\*A1\)", cell.functions.get(cell.outputs()[0], "")):
            follow = ["A0", "A1"]
        else:
            raise Failure(f"{driver} ({cell_name}) drives the clock net {net}, and its clock input is not known")
        network.add(driver)
        pending.extend(pins[pin] for pin in follow)

    # Dummy loads that the tree builder hangs on a clock net
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if name in network or cell.sequential or cell.memory or len(cell.outputs()) != 1:
            continue
        inputs = [net for pin, net in pins.items() if cell.directions.get(pin) == "input" and net]
        output = pins.get(cell.outputs()[0])
        if len(inputs) == 1 and inputs[0] in clock_nets and not loads.get(output):
            network.add(name)
    return network


def classify(power, instances, cells, partitions):
    network = clock_network(instances, cells)
    table = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    members = defaultdict(list)
    for name, (cell_name, internal, switching, leakage, total) in power.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{name}: cell {cell_name} is in no Liberty")
        if name not in instances:
            if cell.outputs():
                raise Failure(f"{name} ({cell_name}) has power but is not in the netlist")
            kind = "fill and antenna"
        elif instances[name][0] != cell_name:
            raise Failure(f"{name} is {cell_name} in the power table but {instances[name][0]} in the netlist")
        elif cell_name in partitions:
            kind = "partitions"
        elif cell.memory:
            kind = "SRAMs"
        elif cell.clock_gate:
            kind = "clock gates"
        elif cell.sequential:
            kind = "registers"
        elif name in network:
            kind = "clock delay pads" if PAD_NAME.search(name) else "clock tree"
        elif PAD_NAME.search(name):
            raise Failure(f"{name} ({cell_name}) is named as a clock pad but drives no clock")
        elif cell.outputs():
            kind = "other logic"
        else:
            raise Failure(f"{name} ({cell_name}) cannot be classified")
        row = table[kind]
        row[0] += 1
        for index, watts in enumerate((internal, switching, leakage, total), 1):
            row[index] += watts * 1e3
        members[kind].append((name, cell_name, total))
    missing = [name for name in instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power ({', '.join(missing[:3])} ...)")
    return table, members


def total_power(report, parts=("power",)):
    """Sign-off's power figures in mW: total, or the named parts."""
    if not report.is_file():
        raise Failure(f"sign-off report {report} is missing")
    try:
        figures = json.loads(report.read_text())["figures"]
        values = [float(figures[f"{part}_mw"]) for part in parts]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{report} has no {', '.join(part + '_mw' for part in parts)} figure")
    return values[0] if len(values) == 1 else values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--instances", type=Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's final gate netlist")
    parser.add_argument("--liberty", type=Path, action="append", default=[], required=True)
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("CELL", "REPORT"),
                        help="hardened partition cell and its own sign-off report.json, whose power is added")
    parser.add_argument("--detail", type=Path, help="write each instance's class here")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        partitions = {cell: total_power(Path(report), ("internal_power", "switching_power", "leakage_power", "power"))
                      for cell, report in arguments.partition}
        power = read_instances(arguments.instances)
        instances = read_netlist(arguments.netlist)
        table, members = classify(power, instances, cells, partitions)

        # A partition's power is not in the top's table, so each instance adds its own run's.
        for cell, parts in partitions.items():
            count = table["partitions"][0]
            if count == 0:
                raise Failure(f"no instance of {cell}")
            if abs(sum(parts[:3]) - parts[3]) > TOLERANCE_MW:
                raise Failure(f"{cell}: its run's power parts do not add up to its total")
            for index, watts in enumerate(parts, 1):
                table["partitions"][index] += count * watts
        signoff = total_power(arguments.report)
    except Failure as failure:
        print(f"power-classes: {arguments.name}: {failure}")
        print("POWER CLASSES FAIL")
        sys.exit(1)

    total = sum(row[4] for row in table.values())
    print(f"{arguments.name}: sign-off power on the workload, {arguments.instances}")
    print(f"{'class':<18} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
          f"{'total mW':>9} {'share %':>8}")
    for name in CLASSES:
        count, internal, switching, leakage, watts = table[name]
        if count == 0:
            continue
        # Fill cells carry rounding noise of either sign
        internal, switching = round(internal, 4) + 0.0, round(switching, 4) + 0.0
        extra = " (their own runs)" if name == "partitions" else ""
        print(f"{name:<18} {count:7d} {internal:12.4f} {switching:13.4f} {leakage:11.5f} {watts:9.4f} "
              f"{100 * watts / total:8.2f}{extra}")
    sums = [sum(row[index] for row in table.values()) for index in range(4)]
    print(f"{'sum':<18} {sums[0]:7d} {sums[1]:12.4f} {sums[2]:13.4f} {sums[3]:11.5f} {total:9.4f}")
    stems = defaultdict(lambda: [0, 0.0])
    for name, cell_name, watts in members["clock delay pads"]:
        stem = re.sub(r"\d+", "N", name.rsplit("/", 1)[-1])
        stems[stem][0] += 1
        stems[stem][1] += watts * 1e3
    if stems:
        print("clock delay pads: " + ", ".join(f"{stem} {count} cells {watts:.3f} mW"
                                               for stem, (count, watts) in sorted(stems.items())))
    difference = total - signoff
    print(f"sign-off power_mw {signoff:.4f}, sum of classes {total:.4f}, difference {difference:+.2e} mW")

    if arguments.detail:
        arguments.detail.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.detail, "w") as stream:
            for kind in CLASSES:
                for name, cell_name, watts in sorted(members[kind]):
                    stream.write(f"{kind}\t{name}\t{cell_name}\t{watts:.6e}\n")

    if abs(difference) > TOLERANCE_MW:
        print(f"power-classes: {arguments.name}: the classes differ from sign-off's total by {difference:+.6f} mW")
        print("POWER CLASSES FAIL")
        sys.exit(1)
    print("POWER CLASSES PASS")


if __name__ == "__main__":
    main()
