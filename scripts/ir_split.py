#!/usr/bin/env python3
"""Static IR drop of the partition and the top against their shares of the limit."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "ir_split.tcl"
SUPPLY_V = 1.2
PARTITION = "dsmac_group"

# Shares of the 3% static IR drop limit. The partition's drop adds to the
# top's at the partition's TopMetal1 supply pins.
PARTITION_LIMIT_PCT = 1.5
TOP_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0


class Failure(Exception):
    pass


def read_report(log, net):
    """The analysis report of one net from the OpenROAD log."""
    match = re.search(r"Net\s+:\s+" + net + r"\s*\n(.*?)#####", log, re.DOTALL)
    if match is None:
        raise Failure(f"no IR report for {net}")
    fields = {}
    for name, key in (("Total power", "power_w"), ("Supply voltage", "supply_v"),
                      ("Worstcase IR drop", "drop_v")):
        found = re.search(name + r"\s*:\s*(\S+)\s+[WV]", match.group(1))
        if found is None:
            raise Failure(f"no '{name}' in the IR report for {net}")
        fields[key] = float(found.group(1))
    return fields


def read_voltages(path, net, instances):
    """Worst drop at every instance pin, and at the pins of the given instances."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    worst = None
    worst_at = {name: None for name in instances}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
            name = row["Instance"]
            if name in worst_at:
                worst_at[name] = drop if worst_at[name] is None else max(worst_at[name], drop)
    if worst is None:
        raise Failure(f"{path} has no rows")
    for name, drop in worst_at.items():
        if drop is None:
            raise Failure(f"{path} has no {net} pin of {name}")
    return worst, worst_at


def run_level(name, odb, sdc, spef, views, out, threads, partition_power):
    """One OpenROAD session: power, then both rails."""
    for path in [odb, sdc] + ([spef] if spef else []) + views:
        if not path.is_file():
            raise Failure(f"{name}: {path} is missing")
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "IR_ODB": str(odb),
        "IR_SDC": str(sdc),
        "IR_SPEF": str(spef) if spef else "",
        "IR_VIEWS": " ".join(str(view) for view in views),
        "IR_OUT": str(out),
        "IR_THREADS": str(threads),
        "IR_SUPPLY": str(SUPPLY_V),
        "IR_PARTITION_POWER": " ".join(f"{master} {watts}" for master, watts in partition_power.items()),
    })
    log_path = out / "openroad.log"
    with open(log_path, "w") as log_file:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment,
                                    stdout=log_file, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: OpenROAD ran past an hour, see {log_path}")
    log = log_path.read_text()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", log, re.MULTILINE):
        raise Failure(f"{name}: OpenROAD failed, see {log_path}")

    power = re.search(r"^IR_SPLIT power_w (\S+)$", log, re.MULTILINE)
    if power is None:
        raise Failure(f"{name}: no power figure in {log_path}")
    pins = dict(re.findall(r"^IR_SPLIT pins (\S+) (\S+) \d+$", log, re.MULTILINE))
    partitions = re.findall(r"^IR_SPLIT partition (\S+) \S+$", log, re.MULTILINE)
    level = {"power_w": float(power.group(1)), "rails": {}}
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise Failure(f"{name}: no supply pin layer for {net}")
        report = read_report(log, net)
        if abs(report["supply_v"] - (SUPPLY_V if net == "VDD" else 0.0)) > 1e-6:
            raise Failure(f"{name}: {net} analysed at {report['supply_v']} V")
        worst, at_partitions = read_voltages(out / f"{net}.voltage.csv", net, partitions)
        level["rails"][net] = {
            "layer": pins[net],
            "analysis_power_w": report["power_w"],
            "drop_v": max(report["drop_v"], worst),
            "partition_pin_drop_v": max(at_partitions.values()) if at_partitions else None,
        }
    return level


def percent(volts):
    return 100.0 * volts / SUPPLY_V


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--partition-sdc", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--top-view", type=Path, action="append", default=[],
                        help="partition timing view (Liberty) to read at the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    rows = []
    failures = []
    try:
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if variable not in os.environ:
                raise Failure(f"{variable} is not set")

        # The partition alone, then the top with each partition drawing that power
        partition = run_level(PARTITION, arguments.partition_odb, arguments.partition_sdc,
                              arguments.partition_spef, [], arguments.out / PARTITION, arguments.threads, {})
        print(f"{PARTITION} power {partition['power_w'] * 1e3:.2f} mW, "
              f"{partition['rails']['VDD']['analysis_power_w'] * 1e3:.2f} mW in the analysis")
        for net, rail in partition["rails"].items():
            rows.append((PARTITION, net, rail["layer"], rail["drop_v"], PARTITION_LIMIT_PCT))

        top = run_level("dsmac", arguments.top_odb, arguments.top_sdc, arguments.top_spef, arguments.top_view,
                        arguments.out / "dsmac", arguments.threads, {PARTITION: partition["power_w"]})
        print(f"dsmac power {top['power_w'] * 1e3:.2f} mW without its partitions, "
              f"{top['rails']['VDD']['analysis_power_w'] * 1e3:.2f} mW in the analysis with them")
        for net, rail in top["rails"].items():
            rows.append(("dsmac", net, rail["layer"], rail["drop_v"], TOP_LIMIT_PCT))
            if rail["partition_pin_drop_v"] is None:
                raise Failure(f"dsmac: no {PARTITION} instance on {net}")
            print(f"dsmac {net} drop at the partitions' pins {rail['partition_pin_drop_v'] * 1e3:.2f} mV")
        for net in ("VDD", "VSS"):
            total = partition["rails"][net]["drop_v"] + top["rails"][net]["drop_v"]
            rows.append(("sum", net, "", total, TOTAL_LIMIT_PCT))
    except Failure as failure:
        failures.append(str(failure))

    # Table
    print(f"{'level':<12} {'rail':<4} {'fed on':<10} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result")
    for level, net, layer, drop, limit in rows:
        verdict = "met" if percent(drop) <= limit else "MISSED"
        if verdict != "met":
            failures.append(f"{level} {net} {percent(drop):.3f}% over {limit}%")
        print(f"{level:<12} {net:<4} {layer:<10} {drop * 1e3:8.2f} {percent(drop):7.3f} {limit:8.1f}  {verdict}")
    for failure in failures:
        print(f"ir-split: {failure}")
    print("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
