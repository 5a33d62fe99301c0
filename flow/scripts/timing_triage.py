"""Worst paths of a placed level by class and by pair of units."""
import argparse
import json
import re
from collections import defaultdict

CLASS_ORDER = ["reg-to-reg", "reset recovery", "SRAM read", "SRAM write", "partition out", "partition in",
               "input", "output", "crossing"]


def read_paths(path):
    """Each line holds a query class and the timer's JSON report."""
    paths = []
    summary = {}
    with open(path) as file:
        for line in file:
            query, _, report = line.partition(" ")
            if query == "summary":
                summary = json.loads(report)
                continue
            # The timer's warnings may come ahead of the report.
            report = report[report.find('{"checks"'):]
            try:
                checks = json.loads(report)["checks"]
            except (ValueError, KeyError):
                continue
            for check in checks:
                check["query"] = query
                paths.append(check)
    return summary, paths


def end_cells(check):
    """Cells of the first and the last instance on the data path."""
    points = [point for point in check.get("source_path", []) if point.get("instance")]
    if not points:
        return "", ""
    return points[0]["cell"], points[-1]["cell"]


def classify(check):
    query = check["query"]
    launch = check.get("source_clock", "")
    capture = check.get("target_clock", "")
    first, last = end_cells(check)
    if check.get("path_group") == "asynchronous":
        return "reset recovery", capture
    if query == "crossing" or (query == "register" and launch != capture):
        return "crossing", f"{launch} to {capture}"
    if query == "sram_read":
        return ("SRAM read" if first.startswith("RM_IHPSG13") else "partition out"), capture
    if query == "sram_write":
        return ("SRAM write" if last.startswith("RM_IHPSG13") else "partition in"), capture
    names = {"register": "reg-to-reg", "input": "input", "output": "output"}
    return names[query], capture


def unit(pin):
    """First level of the hierarchy, the top itself, or a port."""
    parts = pin.split("/")
    if len(parts) == 1:
        return "port"
    return parts[0] if len(parts) > 2 else "top"


def stages(check):
    cells = {point["instance"] for point in check.get("source_path", []) if point.get("instance")}
    return len(cells)


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    summary, paths = read_paths(args.json)
    groups = defaultdict(dict)
    for check in paths:
        kind, clock = classify(check)
        key = (check["startpoint"], check["endpoint"])
        known = groups[(kind, clock)].get(key)
        if known is None or check["slack"] < known["slack"]:
            groups[(kind, clock)][key] = check

    lines = [f"Worst paths of {args.level} after placement, slow corner, slack in ns", ""]
    if summary:
        lines.append(f"WNS {float(summary['wns']):.3f}, TNS {float(summary['tns']):.1f}, "
                     f"{summary['failing']} failing endpoints")
        lines.append("")
    lines.append(f"{'class':<16}{'clocks':<16}{'worst':>8}{'below 0':>9}")
    order = sorted(groups, key=lambda item: (CLASS_ORDER.index(item[0]), item[1]))
    for kind, clock in order:
        slacks = [check["slack"] * 1e9 for check in groups[(kind, clock)].values()]
        failing = sum(1 for slack in slacks if slack < 0)
        lines.append(f"{kind:<16}{clock:<16}{min(slacks):>8.3f}{failing:>9}")
    lines.append("")
    lines.append("Paths below 0 are counted among the worst few hundred of each query only. Below, the")
    lines.append("worst path between each pair of units, worst pairs first.")

    for kind, clock in order:
        worst_of_pair = {}
        for check in groups[(kind, clock)].values():
            pair = (unit(check["startpoint"]), unit(check["endpoint"]))
            if pair not in worst_of_pair or check["slack"] < worst_of_pair[pair]["slack"]:
                worst_of_pair[pair] = check
        checks = sorted(worst_of_pair.values(), key=lambda check: check["slack"])
        lines.append("")
        lines.append(f"{kind}, {clock}")
        for check in checks[: args.count]:
            lines.append(
                f"  {check['slack'] * 1e9:7.3f}  {stages(check):3d} cells  "
                f"{unit(check['startpoint'])} -> {unit(check['endpoint'])}"
            )
            lines.append(f"           from {short(check['startpoint'])}")
            lines.append(f"           to   {short(check['endpoint'])}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[: 5 + len(order)]))


main()
