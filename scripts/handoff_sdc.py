#!/usr/bin/env python3
"""Hand-off SDC of both levels: write the resolved sets, and check them against the source sets in OpenSTA."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("dsmac_group", "dsmac")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# 1 ps, in ns
TOLERANCE = 0.001

# A hand-off line that is not a comment may name none of these.
UNRESOLVED = re.compile(r"(^|\s)(source|proc)\s|/opt/|\bbuild/|at_mean_arrival|mean_clock_arrival|-reference_pin"
                        r"|SCAN_ENABLE_FREE|clock_tree_built")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True)
    if head.returncode or changes.returncode:
        sys.exit("handoff sdc: git cannot name the commit of this checkout")
    return head.stdout.strip() + (" modified" if changes.stdout.strip() else "")


def level_inputs(args, level, corner):
    build = Path(args.build)
    inputs = {
        "HANDOFF_SDC_NETLIST": Path(args.handoff) / level / f"{level}.v",
        "HANDOFF_SDC_SPEF": build / "signoff" / level / "parasitics" / f"{CELL_CORNERS[corner]}.spef",
        "HANDOFF_SDC_DATABASE": build / level / "final.odb",
    }
    if level == "dsmac":
        inputs["HANDOFF_SDC_PARTITION_VIEW"] = build / "dsmac_group" / "views" / f"dsmac_group_{corner}.lib"
    return {name: str(path.resolve()) for name, path in inputs.items()}


def handoff_file(args, level, mode, corner):
    return Path(args.handoff) / level / f"{level}_{mode}_{corner}.sdc"


def session(args, script, log, settings):
    """One OpenSTA session; its exit status, or a reason it has none."""
    environment = dict(os.environ, PROJECT_ROOT=str(ROOT), **settings)
    environment.pop("SCAN_ENABLE_FREE", None)
    command = ["timeout", str(args.timeout), args.sta, "-no_splash", "-threads", "1", "-exit", str(ROOT / script)]
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if result.returncode == 124:
        return f"stopped after {args.timeout} s", seconds
    if result.returncode:
        lines = Path(log).read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("ERROR") or line.startswith("Error")]
        return f"exit {result.returncode}: {(errors or lines or ['no output'])[-1]}", seconds
    return None, seconds


def selected(args):
    return [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]


def run_all(args, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, args, *job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def generate(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    revision = commit()
    jobs = {}
    for level, mode, corner in selected(args):
        settings = dict(level_inputs(args, level, corner), HANDOFF_SDC_LEVEL=level, HANDOFF_SDC_MODE=mode,
                        HANDOFF_SDC_CORNER=corner, HANDOFF_SDC_OUT=str(handoff_file(args, level, mode, corner)),
                        HANDOFF_SDC_BUILD_DIR=args.build, HANDOFF_SDC_COMMIT=revision)
        jobs[(level, mode, corner)] = ("scripts/handoff_sdc.tcl", work / f"generate_{level}_{mode}_{corner}.log",
                                       settings)
    failed = 0
    for key, (problem, seconds) in run_all(args, jobs).items():
        log = jobs[key][1]
        if problem:
            failed += 1
            print(f"handoff sdc {' '.join(key)}: FAIL, {problem} ({log})")
        else:
            summary = [line for line in log.read_text().splitlines() if line.startswith("handoff sdc ")]
            print(f"{summary[-1] if summary else ' '.join(key)} ({seconds:.0f} s)")
    return 1 if failed else 0


def read_slacks(path):
    """{key: (setup, hold)} with the worst figures under ('worst', ''), or a reason the file is unreadable."""
    if not path.is_file():
        return None, f"{path} is missing"
    slacks = {}
    counts = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "set":
            continue
        if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            setup, hold = slacks.get(("worst", ""), (None, None))
            slacks[("worst", "")] = (fields[2], hold) if fields[1] == "max" else (setup, fields[2])
        elif fields[0] in ("endpoint", "port") and len(fields) == 4:
            slacks[(fields[0], fields[1])] = (fields[2], fields[3])
        elif fields[0] == "end" and len(fields) == 3:
            counts = (int(fields[1]), int(fields[2]))
        else:
            return None, f"{path} line {number} not understood: {line[:120]}"
    if counts is None:
        return None, f"{path} has no end line, so its session did not finish"
    if not counts[0] or not counts[1]:
        return None, f"{path} holds no endpoint or no port"
    found = (sum(1 for kind, _ in slacks if kind == "endpoint"), sum(1 for kind, _ in slacks if kind == "port"))
    if found != counts or None in slacks.get(("worst", ""), (None, None)):
        return None, f"{path} holds {found[0]} endpoints and {found[1]} ports against {counts}, or no worst slack"
    return slacks, None


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def difference(source, handoff):
    """The difference in ns, 0 for two equal words such as INF, None where one is a number and the other not."""
    if source == handoff:
        return 0.0
    first, second = number(source), number(handoff)
    if first is None or second is None:
        return None
    return second - first


def lint(path):
    """Lines of a hand-off file that still lean on sign-off's SDC procedures or on the build."""
    if not path.is_file():
        return [f"{path} is missing"]
    text = path.read_text()
    problems = []
    if not text.startswith("# ") or "Generated by" not in text.split("\n\n", 1)[0]:
        problems.append(f"{path.name} does not begin with its header")
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip().startswith("#") or not line.strip():
            continue
        if UNRESOLVED.search(line):
            problems.append(f"{path.name} line {number}: {line[:100]}")
    return problems


def ns(value):
    return "-" if value is None else f"{float(value):.4f}"


def picoseconds(value):
    return "-" if value is None else f"{value * 1000:+.2f}"


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    jobs = {}
    for level, mode, corner in selected(args):
        sets = {"source": ROOT / "constraints" / f"{level}_{mode}.sdc",
                "handoff": handoff_file(args, level, mode, corner)}
        for name, constraints in sets.items():
            settings = dict(level_inputs(args, level, corner), HANDOFF_SDC_LEVEL=level, HANDOFF_SDC_MODE=mode,
                            HANDOFF_SDC_CORNER=corner, HANDOFF_SDC_SET=name,
                            HANDOFF_SDC_CONSTRAINTS=str(constraints),
                            HANDOFF_SDC_SLACKS=str(work / f"slacks_{level}_{mode}_{corner}_{name}.tsv"))
            (work / f"slacks_{level}_{mode}_{corner}_{name}.tsv").unlink(missing_ok=True)
            jobs[(level, mode, corner, name)] = ("scripts/handoff_sdc_slacks.tcl",
                                                 work / f"check_{level}_{mode}_{corner}_{name}.log", settings)
    outcomes = run_all(args, jobs)
    elapsed = time.monotonic() - started

    rows = []
    faults = []
    for level, mode, corner in selected(args):
        label = f"{level} {mode} {corner}"
        problems = lint(handoff_file(args, level, mode, corner))
        slacks = {}
        for name in ("source", "handoff"):
            problem, _ = outcomes[(level, mode, corner, name)]
            if problem:
                problems.append(f"{name} session {problem} ({jobs[(level, mode, corner, name)][1]})")
                continue
            slacks[name], problem = read_slacks(Path(jobs[(level, mode, corner, name)][2]["HANDOFF_SDC_SLACKS"]))
            if problem:
                problems.append(problem)
        row = {"label": label, "setup": (None, None, None), "hold": (None, None, None), "compared": 0,
               "worst": None, "result": "FAIL"}
        if len(slacks) == 2 and all(slacks.values()):
            source, handoff = slacks["source"], slacks["handoff"]
            for key in sorted(set(source) ^ set(handoff)):
                problems.append(f"{key[0]} {key[1]} is timed under one set only")
            for index, check_name in enumerate(("setup", "hold")):
                first, second = source[("worst", "")][index], handoff[("worst", "")][index]
                row[check_name] = (first, second, difference(first, second))
            for key in sorted(set(source) & set(handoff)):
                for index, check_name in enumerate(("setup", "hold")):
                    change = difference(source[key][index], handoff[key][index])
                    row["compared"] += 1
                    if change is None or abs(change) > TOLERANCE + 1e-9:
                        problems.append(f"{key[0]} {key[1] or '(whole level)'} {check_name}: source "
                                        f"{source[key][index]}, hand-off {handoff[key][index]}")
                    if change is not None and (row["worst"] is None or abs(change) > abs(row["worst"])):
                        row["worst"] = change
        if not problems:
            row["result"] = "ok"
        rows.append(row)
        faults.extend(f"{label}: {problem}" for problem in problems)

    lines = [f"Hand-off SDC against the source SDC, OpenSTA on each level's netlist and sign-off parasitics",
             f"Tolerance {TOLERANCE * 1000:.0f} ps on the worst setup and hold slack and on the setup and hold slack of "
             f"every endpoint and port",
             f"Hand-off folder {args.handoff}, sessions and logs in {args.work}",
             "",
             f"{'':<26} {'setup (ns)':>22} {'ps':>8}  {'hold (ns)':>21} {'ps':>8}  {'':>7} {'ps':>8}",
             f"{'level mode corner':<26} {'source':>12} {'hand-off':>9} {'diff':>8}  {'source':>11} "
             f"{'hand-off':>9} {'diff':>8}  {'slacks':>7} {'largest':>8}  result"]
    for row in rows:
        setup, hold = row["setup"], row["hold"]
        lines.append(f"{row['label']:<26} {ns(setup[0]):>12} {ns(setup[1]):>9} {picoseconds(setup[2]):>8}  "
                     f"{ns(hold[0]):>11} {ns(hold[1]):>9} {picoseconds(hold[2]):>8}  {row['compared']:>7} "
                     f"{picoseconds(row['worst']):>8}  {row['result']}")
    lines.append("")
    for fault in faults[:args.faults]:
        lines.append(f"  {fault}")
    if len(faults) > args.faults:
        lines.append(f"  and {len(faults) - args.faults} more")
    if faults:
        lines.append("")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"handoff sdc check: {len(rows)} sets, {sum(row['compared'] for row in rows)} slacks compared, "
                 f"{len(faults)} faults, {len(jobs)} sessions in {elapsed:.0f} s on {args.jobs} threads  {verdict}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("--build", required=True, help="build folder with both levels and their sign-off runs")
    parser.add_argument("--handoff", required=True, help="hand-off folder that holds the netlists and the sets")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and slack files")
    parser.add_argument("--report", help="report file of the check")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may run")
    parser.add_argument("--faults", type=int, default=40, help="faults listed in the report")
    args = parser.parse_args()
    args.build = str(Path(args.build).resolve())
    args.handoff = str(Path(args.handoff).resolve())
    sys.exit(generate(args) if args.action == "generate" else check(args))


if __name__ == "__main__":
    main()
