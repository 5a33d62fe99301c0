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


def run_level(name, odb, sdc, spef, activity, views, settings, out, partition_power, remove=()):
    """One OpenROAD session: power from the workload, then both rails."""
    for path, what in [(odb, "database"), (sdc, "constraints"), (spef, "parasitics")] + \
                      [(view, "timing view") for view in views]:
        require(path, f"{name}: {what}")
    if settings["IR_MODE"] == "func":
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
        "IR_REMOVE": " ".join(" ".join(entry) for entry in remove),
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
    if pins == 0:
        raise Failure(f"{name}: no pins in the activity count")
    if settings["IR_MODE"] == "func":
        annotated = counts.get("user", 0) + counts.get("clock", 0)
        print(f"{name} activity from {activity}: workload on {counts.get('user', 0)} pins, clocks on "
              f"{counts.get('clock', 0)}, none on {pins - annotated} of {pins}")
        if annotated / pins < MIN_ANNOTATED:
            raise Failure(f"{name}: the workload sets the activity of {100 * annotated / pins:.1f}% of the pins, "
                          f"below {100 * MIN_ANNOTATED:.0f}%")
    else:
        sources = re.search(r"^IR_SPLIT shift sources (\d+) (\d+) toggle (\S+)$", log, re.MULTILINE)
        if sources is None or int(sources.group(1)) == 0:
            raise Failure(f"{name}: no register output was given the shift activity, see {log_path}")
        if sources.group(2) != sources.group(1):
            raise Failure(f"{name}: {sources.group(2)} of {sources.group(1)} register outputs kept the shift activity")
        print(f"{name} shift activity: {sources.group(1)} register outputs at {sources.group(3)} "
              f"transitions a cycle; pins by origin: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
        if counts.get("unknown", 0) / pins > 1 - MIN_ANNOTATED:
            raise Failure(f"{name}: {counts['unknown']} of {pins} pins have no activity in shift")

    groups = re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$",
                        log, re.MULTILINE)
    if len(groups) != 5:
        raise Failure(f"{name}: the power report has {len(groups)} of its 5 groups, see {log_path}")

    removed = re.findall(r"^IR_SPLIT removed (\S+) (\S+) (\S+) (\d+) (\d+)$", log, re.MULTILINE)
    if len(removed) != len(remove):
        raise Failure(f"{name}: {len(remove)} strap sets to remove, {len(removed)} removed, see {log_path}")
    for net, layer, place, wires, pins in removed:
        print(f"{name} grid without {net} {layer} at {place}: {wires} wires and {pins} block pins removed")

    power = re.search(r"^IR_SPLIT power_w (\S+)$", log, re.MULTILINE)
    if power is None:
        raise Failure(f"{name}: no power figure in {log_path}")
    layers = dict(re.findall(r"^IR_SPLIT pins (\S+) (\S+) \d+$", log, re.MULTILINE))
    partitions = re.findall(r"^IR_SPLIT partition (\S+) \S+$", log, re.MULTILINE)
    unconnected = [(cell, float(watts)) for cell, watts in
                   re.findall(r"^IR_SPLIT unconnected (\S+) (\S+)$", log, re.MULTILINE)]
    level = {"power_w": float(power.group(1)), "rails": {}, "unconnected": unconnected, "partitions": partitions,
             "groups": {group.lower(): float(watts) for group, watts in groups}}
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


def read_removals(entries):
    """Strap sets to remove, LEVEL:NET:LAYER:PLACE each, by level."""
    removals = {PARTITION: [], TOP: []}
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 4 or fields[0] not in removals or fields[1] not in ("VDD", "VSS"):
            raise Failure(f"strap set {entry} is not LEVEL:NET:LAYER:PLACE (PLACE in um across the straps, or all)")
        if fields[3] != "all":
            try:
                float(fields[3])
            except ValueError:
                raise Failure(f"strap set {entry}: place {fields[3]} is not a number")
        removals[fields[0]].append(tuple(fields[1:]))
    return removals


def compare_baseline(baseline, mode, rows, removals, failures):
    """Drop of each rail that lost straps, against the intact grid's split."""
    path = baseline / "summary.json"
    require(path, "intact split summary")
    try:
        summary = json.loads(path.read_text())
        before = {(row["level"], row["net"]): row["drop_v"] for row in summary["rows"]}
        removed, baseline_mode = summary["removed"], summary["mode"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} is not a split summary")
    if removed:
        raise Failure(f"{path} is itself from a grid with straps removed")
    if baseline_mode != mode:
        raise Failure(f"{path} is from mode {baseline_mode}, not {mode}")
    print(f"{'level':<12} {'rail':<4} {'intact mV':>10} {'altered mV':>11} {'change %':>9}")
    for level, net, _, drop, _ in rows:
        if (level, net) not in before:
            raise Failure(f"{path} has no {level} {net}")
        change = 100 * (drop - before[level, net]) / before[level, net]
        print(f"{level:<12} {net:<4} {before[level, net] * 1e3:10.3f} {drop * 1e3:11.3f} {change:+9.1f}")
        altered = any(entry[0] == net for entry in removals.get(level, []))
        if altered and drop <= before[level, net] + 1e-6:
            failures.append(f"{level} {net} lost straps but its drop did not rise "
                            f"({before[level, net] * 1e3:.3f} to {drop * 1e3:.3f} mV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=("func", "shift"), default="func",
                        help="func: sign-off's workload activity; shift: every chain shifting at --toggle")
    parser.add_argument("--toggle", type=float, default=0.5,
                        help="shift: transitions of each register and scan input a scan_clk cycle")
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--partition-sdc", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--partition-activity", type=Path,
                        help="func: the partition sign-off run's activity/activity.tcl")
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--top-activity", type=Path,
                        help="func: the top sign-off run's activity/activity.tcl")
    parser.add_argument("--top-view", type=Path, action="append", default=[],
                        help="partition timing view (Liberty) to read at the top")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--stdcell-lib", type=Path, required=True)
    parser.add_argument("--sram-lib-dir", type=Path, required=True)
    parser.add_argument("--remove", action="append", default=[], metavar="LEVEL:NET:LAYER:PLACE",
                        help="grid experiment: remove these straps in the session, and compare with --baseline")
    parser.add_argument("--baseline", type=Path, help="output folder of the split on the intact grid")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    rows = []
    failures = []
    removals = {}
    verdict_name = "IR STRAP TEST" if arguments.remove else "IR SPLIT"
    try:
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        require(arguments.stdcell_lib, "standard cell Liberty")
        if not arguments.sram_lib_dir.is_dir():
            raise Failure(f"SRAM Liberty folder {arguments.sram_lib_dir} is missing")
        if not arguments.top_view:
            raise Failure("no partition timing view for the top")
        if arguments.mode == "func" and (arguments.partition_activity is None or arguments.top_activity is None):
            raise Failure("func needs the activity of both sign-off runs")
        if arguments.mode == "shift" and not 0.0 < arguments.toggle <= 1.0:
            raise Failure(f"toggle rate {arguments.toggle} is outside (0, 1]")
        removals = read_removals(arguments.remove)
        if arguments.remove and arguments.baseline is None:
            raise Failure("a grid with straps removed needs the intact split's folder (--baseline)")
        ohms = read_resistances(arguments.tech_lef)
        settings = {
            "IR_THREADS": str(arguments.threads),
            "IR_STDCELL_LIB": str(arguments.stdcell_lib),
            "IR_SRAM_LIB_DIR": str(arguments.sram_lib_dir),
            "IR_OHMS": " ".join(f"{layer} {value}" for layer, value in ohms.items()),
            "IR_MODE": arguments.mode,
            "IR_TOGGLE": str(arguments.toggle),
        }
        print(f"mode {arguments.mode}" + (f", toggle rate {arguments.toggle} a scan_clk cycle"
                                          if arguments.mode == "shift" else ""))

        # The partition alone, then the top with each partition drawing that power
        partition = run_level(PARTITION, arguments.partition_odb, arguments.partition_sdc,
                              arguments.partition_spef, arguments.partition_activity, [], settings,
                              arguments.out / PARTITION, {}, removals[PARTITION])
        print(f"{PARTITION} power {partition['power_w'] * 1e3:.2f} mW, "
              f"{partition['rails']['VDD']['analysis_power_w'] * 1e3:.2f} mW in the analysis")
        print_level(PARTITION, partition, failures)
        for net, rail in partition["rails"].items():
            rows.append((PARTITION, net, rail["layer"], rail["drop_v"], PARTITION_LIMIT_PCT))

        top = run_level(TOP, arguments.top_odb, arguments.top_sdc, arguments.top_spef, arguments.top_activity,
                        arguments.top_view, settings, arguments.out / TOP, {PARTITION: partition["power_w"]},
                        removals[TOP])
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

        # Power by group
        print(f"{'level':<12} {'sequential':>11} {'combinational':>14} {'clock':>8} {'macro':>8} {'total':>8}  mW")
        for name, level in ((PARTITION, partition), (TOP, top)):
            groups = level["groups"]
            print(f"{name:<12} {groups['sequential'] * 1e3:11.3f} {groups['combinational'] * 1e3:14.3f} "
                  f"{groups['clock'] * 1e3:8.3f} {groups['macro'] * 1e3:8.3f} {level['power_w'] * 1e3:8.3f}")
        count = len(top["partitions"])
        print(f"{TOP} with its {count} partitions: {(top['power_w'] + count * partition['power_w']) * 1e3:.2f} mW")
    except Failure as failure:
        failures.append(str(failure))

    # Table
    if rows:
        print(f"{'level':<12} {'rail':<4} {'fed on':<10} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result")
    for level, net, layer, drop, limit in rows:
        verdict = "met" if percent(drop) <= limit else "MISSED"
        # A grid with straps removed on purpose is judged by its rise alone
        if verdict != "met" and not arguments.remove:
            failures.append(f"{level} {net} {percent(drop):.3f}% over {limit}%")
        print(f"{level:<12} {net:<4} {layer:<10} {drop * 1e3:8.3f} {percent(drop):7.3f} {limit:8.1f}  {verdict}")
    if len(rows) == 6 and not failures:
        arguments.out.mkdir(parents=True, exist_ok=True)
        summary = {"mode": arguments.mode, "toggle": arguments.toggle if arguments.mode == "shift" else None,
                   "removed": arguments.remove,
                   "rows": [{"level": level, "net": net, "drop_v": drop} for level, net, _, drop, _ in rows]}
        (arguments.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if arguments.remove and len(rows) == 6:
        try:
            compare_baseline(arguments.baseline, arguments.mode, rows, removals, failures)
        except Failure as failure:
            failures.append(str(failure))
    for failure in failures:
        print(f"ir-split: {failure}")
    print(f"{verdict_name} FAIL" if failures else f"{verdict_name} PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
