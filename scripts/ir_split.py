#!/usr/bin/env python3
"""Static IR drop of the partition and the top against their shares of the limit."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "ir_split.tcl"
SUPPLY_V = 1.2
PARTITION = "dsmac_group"
TOP = "dsmac"

# Shares of the 3% static IR drop limit. The partition's drop adds to the
# top's at the partition's TopMetal1 supply pins.
PARTITION_LIMIT_PCT = 1.5
TOP_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0

# Least share of pins with an activity, as sign-off's power check asks of the workload
MIN_ANNOTATED = 0.95


class Failure(Exception):
    pass


def require(path, what):
    if path is None or not path.is_file():
        raise Failure(f"{what} {path} is missing")


def read_resistances(lef):
    """Sheet resistance of each routing layer and resistance of each cut layer."""
    require(lef, "technology LEF")
    ohms = {}
    layer = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if layer is None:
            # A layer statement inside a VIA or VIARULE ends in a semicolon.
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            continue
        if words == ["END", layer]:
            layer = None
        elif words[0] == "RESISTANCE":
            value = words[2] if len(words) > 2 and words[1] == "RPERSQ" else words[1]
            try:
                ohms[layer] = float(value)
            except ValueError:
                raise Failure(f"{lef}:{number}: resistance not read: {line.strip()}")
    if not ohms:
        raise Failure(f"{lef} gives no layer resistance")
    return ohms


def check_activity(activity, odb):
    """The activity must come from a sign-off run on this very database."""
    require(activity, "workload activity")
    report = activity.parent.parent / "report.json"
    require(report, "sign-off report beside the activity")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError):
        raise Failure(f"{report} has no inputs")
    digests = [digest for name, digest in inputs.items() if name.endswith(".odb")]
    if len(digests) != 1:
        raise Failure(f"{report} names {len(digests)} databases")
    with open(odb, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()
    if digest != digests[0]:
        raise Failure(f"{activity} comes from a sign-off run on another database than {odb}")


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
    """Worst drop over every instance pin with its place, and the worst at the given instances."""
    require(path, "voltage map")
    worst = None
    worst_at = {name: None for name in instances}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
                place = (row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: row not read: {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop,) + place
            name = row["Instance"]
            if name in worst_at:
                worst_at[name] = drop if worst_at[name] is None else max(worst_at[name], drop)
    if worst is None:
        raise Failure(f"{path} has no rows")
    for name, drop in worst_at.items():
        if drop is None:
            raise Failure(f"{path} has no {net} pin of {name}")
    return worst, worst_at


def run_level(name, odb, sdc, spef, activity, views, settings, out, partition_power):
    """One OpenROAD session: power from the workload, then both rails."""
    for path, what in [(odb, "database"), (sdc, "constraints"), (spef, "parasitics")] + \
                      [(view, "timing view") for view in views]:
        require(path, f"{name}: {what}")
    check_activity(activity, odb)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()
    environment = dict(os.environ)
    environment.update(settings)
    environment.update({
        "IR_ODB": str(odb),
        "IR_SDC": str(sdc),
        "IR_SPEF": str(spef),
        "IR_ACTIVITY": str(activity),
        "IR_VIEWS": " ".join(str(view) for view in views),
        "IR_OUT": str(out),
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

    origins = re.search(r"^IR_SPLIT activity (.*)$", log, re.MULTILINE)
    if origins is None:
        raise Failure(f"{name}: no activity count in {log_path}")
    counts = {origin: int(count) for origin, count in re.findall(r"(\S+) (\d+)", origins.group(1))}
    pins = sum(counts.values())
    annotated = counts.get("user", 0) + counts.get("clock", 0)
    if pins == 0:
        raise Failure(f"{name}: no pins in the activity count")
    print(f"{name} activity from {activity}: workload on {counts.get('user', 0)} pins, clocks on "
          f"{counts.get('clock', 0)}, none on {pins - annotated} of {pins}")
    if annotated / pins < MIN_ANNOTATED:
        raise Failure(f"{name}: the workload sets the activity of {100 * annotated / pins:.1f}% of the pins, "
                      f"below {100 * MIN_ANNOTATED:.0f}%")

    power = re.search(r"^IR_SPLIT power_w (\S+)$", log, re.MULTILINE)
    if power is None:
        raise Failure(f"{name}: no power figure in {log_path}")
    layers = dict(re.findall(r"^IR_SPLIT pins (\S+) (\S+) \d+$", log, re.MULTILINE))
    partitions = re.findall(r"^IR_SPLIT partition (\S+) \S+$", log, re.MULTILINE)
    unconnected = [(cell, float(watts)) for cell, watts in
                   re.findall(r"^IR_SPLIT unconnected (\S+) (\S+)$", log, re.MULTILINE)]
    level = {"power_w": float(power.group(1)), "rails": {}, "unconnected": unconnected}
    for net in ("VDD", "VSS"):
        if net not in layers:
            raise Failure(f"{name}: no supply pin layer for {net}")
        report = read_report(log, net)
        if abs(report["supply_v"] - (SUPPLY_V if net == "VDD" else 0.0)) > 1e-6:
            raise Failure(f"{name}: {net} analysed at {report['supply_v']} V")
        worst, at_partitions = read_voltages(out / f"{net}.voltage.csv", net, partitions)
        level["rails"][net] = {
            "layer": layers[net],
            "analysis_power_w": report["power_w"],
            "drop_v": max(report["drop_v"], worst[0]),
            "worst": worst,
            "partition_pin_drop_v": max(at_partitions.values()) if at_partitions else None,
        }
    return level


def percent(volts):
    return 100.0 * volts / SUPPLY_V


def print_level(name, level, failures):
    for net, rail in level["rails"].items():
        drop, cell, layer, x, y = rail["worst"]
        print(f"{name} {net} worst pin {cell} on {layer} at ({x:.1f}, {y:.1f}) um, {drop * 1e3:.3f} mV")
    if level["unconnected"]:
        watts = sum(watts for _, watts in level["unconnected"])
        names = ", ".join(cell for cell, _ in level["unconnected"][:3])
        failures.append(f"{name}: {len(level['unconnected'])} cells ({names} ...) have supply pins on no net, "
                        f"so their {watts * 1e3:.3f} mW is not in the analysis")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--partition-sdc", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--partition-activity", type=Path, required=True,
                        help="the partition sign-off run's activity/activity.tcl")
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--top-activity", type=Path, required=True,
                        help="the top sign-off run's activity/activity.tcl")
    parser.add_argument("--top-view", type=Path, action="append", default=[],
                        help="partition timing view (Liberty) to read at the top")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--stdcell-lib", type=Path, required=True)
    parser.add_argument("--sram-lib-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    rows = []
    failures = []
    try:
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        require(arguments.stdcell_lib, "standard cell Liberty")
        if not arguments.sram_lib_dir.is_dir():
            raise Failure(f"SRAM Liberty folder {arguments.sram_lib_dir} is missing")
        if not arguments.top_view:
            raise Failure("no partition timing view for the top")
        ohms = read_resistances(arguments.tech_lef)
        settings = {
            "IR_THREADS": str(arguments.threads),
            "IR_STDCELL_LIB": str(arguments.stdcell_lib),
            "IR_SRAM_LIB_DIR": str(arguments.sram_lib_dir),
            "IR_OHMS": " ".join(f"{layer} {value}" for layer, value in ohms.items()),
        }

        # The partition alone, then the top with each partition drawing that power
        partition = run_level(PARTITION, arguments.partition_odb, arguments.partition_sdc,
                              arguments.partition_spef, arguments.partition_activity, [], settings,
                              arguments.out / PARTITION, {})
        print(f"{PARTITION} power {partition['power_w'] * 1e3:.2f} mW, "
              f"{partition['rails']['VDD']['analysis_power_w'] * 1e3:.2f} mW in the analysis")
        print_level(PARTITION, partition, failures)
        for net, rail in partition["rails"].items():
            rows.append((PARTITION, net, rail["layer"], rail["drop_v"], PARTITION_LIMIT_PCT))

        top = run_level(TOP, arguments.top_odb, arguments.top_sdc, arguments.top_spef, arguments.top_activity,
                        arguments.top_view, settings, arguments.out / TOP, {PARTITION: partition["power_w"]})
        print(f"{TOP} power {top['power_w'] * 1e3:.2f} mW without its partitions, "
              f"{top['rails']['VDD']['analysis_power_w'] * 1e3:.2f} mW in the analysis with them")
        print_level(TOP, top, failures)
        for net, rail in top["rails"].items():
            rows.append((TOP, net, rail["layer"], rail["drop_v"], TOP_LIMIT_PCT))
            if rail["partition_pin_drop_v"] is None:
                raise Failure(f"{TOP}: no {PARTITION} instance on {net}")
            print(f"{TOP} {net} drop at the partitions' pins {rail['partition_pin_drop_v'] * 1e3:.3f} mV")
        for net in ("VDD", "VSS"):
            total = partition["rails"][net]["drop_v"] + top["rails"][net]["drop_v"]
            rows.append(("sum", net, "", total, TOTAL_LIMIT_PCT))
    except Failure as failure:
        failures.append(str(failure))

    # Table
    if rows:
        print(f"{'level':<12} {'rail':<4} {'fed on':<10} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result")
    for level, net, layer, drop, limit in rows:
        verdict = "met" if percent(drop) <= limit else "MISSED"
        if verdict != "met":
            failures.append(f"{level} {net} {percent(drop):.3f}% over {limit}%")
        print(f"{level:<12} {net:<4} {layer:<10} {drop * 1e3:8.3f} {percent(drop):7.3f} {limit:8.1f}  {verdict}")
    for failure in failures:
        print(f"ir-split: {failure}")
    print("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
