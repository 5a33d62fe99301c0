#!/usr/bin/env python3
"""Measures two figures of the Interface chapter on the RTL (a measurement, outside CI).

1. Backlogs at the AXI4-Stream output: frames in clear without a DSID are sent at one byte a group cycle while
   m_axis_tready is held 0, and tready rises 3000 core cycles after it fell. The transfer log gives the cycles from the
   first beat to the last and the number of frames that leave before the first idle cycle.
2. Latency of a frame alone on an idle block at line rate, in clear, DES and AES: the same length is sent three times on
   one channel (the first loads the key, the second finds it cached, the third follows a rewrite of its key entry). The
   top-level bench prints the time from the group edge that samples the fourth byte of the word holding the frame's last
   byte to the core edge of the last beat; stuffing bytes before the frame move it within its words.

Cases are written with the reference model's case builder (model/cases.py) into the build folder, never into
tests/cases, and played on the top-level bench (tb/dsmac_tb.sv) with beat_monitor_probe.sv bound into dsmac, built with
Verilator for DSID_CONTEXTS 8 and 24. Usage: doc_figures_probe.py [--build DIR] [--jobs N] [--quick]
"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, REPO)

CORE_NS = 8.333
GRP_NS = 17.98
KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def build(folder, contexts, jobs):
    """Verilator model of the top-level bench with the transfer log bound in; DSID_CONTEXTS set in a copy of dsmac."""
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, m) for m in KIT_MODELS]
    missing = [m for m in models if not os.path.isfile(m)]
    if missing:
        raise SystemExit("missing kit models: %s" % missing)
    files = [os.path.join(REPO, f) for f in json.load(open(os.path.join(REPO, "design.json")))["files"]]
    top = os.path.join(REPO, "rtl", "top", "dsmac.sv")
    source = open(top).read()
    if "parameter int DSID_CONTEXTS = 8" not in source:
        raise SystemExit("dsmac.sv: the DSID_CONTEXTS default was not found")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "dsmac.sv")
    with open(copy, "w") as handle:
        handle.write(source.replace("parameter int DSID_CONTEXTS = 8", "parameter int DSID_CONTEXTS = %d" % contexts))
    files = [copy if f == top else f for f in files]
    binary = os.path.join(folder, "obj", "Vdsmac_tb")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(jobs), "--timescale", "1ns/1ps",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", "dsmac_tb",
               os.path.join(REPO, "tb", "dsmac_tb.sv"), os.path.join(REPO, "tests", "unit", "top", "beat_monitor_probe.sv")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command + files + models, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise SystemExit("build of DSID_CONTEXTS %d failed, see %s/build.log" % (contexts, folder))
    return binary


def write_case(folder, name, seed, builder):
    """Build a case with the model's case builder and write it under folder/tests/cases/name."""
    from model import cases
    cases.ROOT = os.path.join(folder, "tests", "cases")
    run = cases.Run(name, seed)
    builder(cases, run)
    lines, _, _ = cases.finish(run)
    cases.write_case(run, lines)


def backlog_case(length, count, interval, channels):
    def builder(cases, run):
        everywhere = [(g, c) for g in range(4) for c in range(4)][:channels]
        cases.standard_setup(run)
        run.lock()
        run.idle_until(cases.setup_end(run))
        hold = run.now
        run.tready(2)
        run.idle_until(hold + 50)
        per = {key: [] for key in everywhere}
        for n in range(count):
            size = run.rng.randrange(4, 13) if length == 0 else length
            per[everywhere[n % len(everywhere)]].append(run.frame(size))
        for (g, c), frames in per.items():
            if frames:
                run.send(g, c, frames, interval)
        run.at(hold + 3000)
        run.tready(0)
    return builder


def latency_case(length, mode, align):
    def builder(cases, run):
        from model import bpi
        cipher = bpi.MODE_AES if mode == "aes" else bpi.MODE_DES
        cases.standard_setup(run, saids=[(0, 0, 0x1234, cipher, (0,))])
        run.lock([(0, 0)])
        run.idle_until(cases.setup_end(run), [(0, 0)])
        said = 0x1234 if mode != "clear" else None
        run.send(0, 0, [run.frame(length, said=said)], stuffing=align)
        run.idle_until(run.time_of(0, 0) + 1500, [(0, 0)])
        run.send(0, 0, [run.frame(length, said=said)], stuffing=align)
        run.at(max(run.now, run.time_of(0, 0) + 1500))
        _, key, iv = run.keys[0][(0, 0)]
        run.program_key(0, 0, 0, cipher, key, iv)
        run.idle_until(run.now - 8, [(0, 0)])
        run.send(0, 0, [run.frame(length, said=said)], stuffing=align)
    return builder


def play(binary, folder, name, seed):
    result = subprocess.run([binary, "+case=%s" % name, "+seed=%d" % seed], cwd=folder, capture_output=True,
                            text=True, timeout=600)
    return result.stdout + result.stderr


def backlog_run(item):
    binary, folder, seed, length, count, interval, channels = item
    os.makedirs(folder, exist_ok=True)
    write_case(folder, "backlog", seed, backlog_case(length, count, interval, channels))
    log = play(binary, folder, "backlog", seed)
    if "BENCH PASS" not in log:
        return item, None
    beats = []
    for line in open(os.path.join(folder, "beats.txt")):
        kind, cycle, value = line.split()
        if kind == "B":
            beats.append((int(cycle), value == "1"))
    ends = [cycle for cycle, last in beats if last]
    before_idle = 0
    for index, (cycle, last) in enumerate(beats):
        if index and cycle != beats[index - 1][0] + 1:
            break
        before_idle += last
    tail = ends[before_idle:]
    rate = (tail[-1] - tail[0]) / (len(tail) - 1) if len(tail) > 2 else None
    return item, (len(beats), beats[-1][0] - beats[0][0] + 1, len(ends), before_idle, rate)


LATENCY_LINE = re.compile(r"LATENCY .* L (\d+)( encrypted)?: ([0-9.]+) ns from its last byte, ([0-9.]+) ns from "
                          r"the end of that word")


def old_bound(length, mode):
    """The Interface chapter's bound before this correction, in core cycles."""
    cycles = 4 * GRP_NS / CORE_NS + 7 + 40 + math.ceil(length / 8) + 1
    if mode != "clear":
        cycles += 44 * math.ceil(length / 16)
    return cycles


def new_bound(length, mode):
    cycles = old_bound(length, mode)
    if mode == "aes":
        cycles += 16
    return cycles


def latency_run(item):
    binary, folder, seed, mode, length, align = item
    os.makedirs(folder, exist_ok=True)
    write_case(folder, "latency", seed, latency_case(length, mode, align))
    log = play(binary, folder, "latency", seed)
    found = [float(m.group(4)) / CORE_NS for m in LATENCY_LINE.finditer(log)]
    return item, found if len(found) == 3 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(REPO, "build", "unit", "top", "doc_figures"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--quick", action="store_true", help="one seed, one build, fewer lengths")
    options = parser.parse_args()

    binaries = {}
    for contexts in ((8,) if options.quick else (8, 24)):
        binaries[contexts] = build(os.path.join(options.build, "contexts%d" % contexts), contexts, options.jobs)

    seeds = (1,) if options.quick else (1, 2, 3, 4)
    backlogs = []
    for contexts, binary in binaries.items():
        for seed in seeds:
            for length, count, channels in ([(L, 24, 16) for L in (4, 8, 16, 32)]
                                            + [(L, 24, 16) for L in (12, 20, 24, 28, 36, 40, 41, 48, 56, 64)]
                                            + [(L, n, 16) for L in (4, 16, 32, 56) for n in (8, 14, 16, 18, 28, 48)]
                                            + [(4, 24, 4), (0, 24, 16)]):
                folder = os.path.join(options.build, "backlog", "c%d_s%d_L%d_n%d_ch%d" % (contexts, seed, length,
                                                                                      count, channels))
                backlogs.append((binary, folder, seed, length, count, 1, channels))
    modes = ("clear", "des", "aes")
    lengths = list(range(4, 65)) + [80, 100, 128, 256, 600, 1518]
    if options.quick:
        lengths = [12, 13, 14, 15, 16, 17, 28, 29, 30, 31, 32, 100]
    latencies = []
    for contexts, binary in binaries.items():
        for seed in (seeds[:2] if contexts == 8 else seeds[:1]):
            for mode in modes:
                for length in lengths:
                    for align in ((0, 1, 2, 3) if contexts == 8 else (0,)):
                        folder = os.path.join(options.build, "latency", "c%d_s%d_%s_L%d_a%d" % (contexts, seed, mode,
                                                                                             length, align))
                        latencies.append((binary, folder, seed, mode, length, align))

    failures = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs) as pool:
        backlog_results = list(pool.map(backlog_run, backlogs))
        latency_results = list(pool.map(latency_run, latencies))

    print("Backlogs: frames in clear without DSID, one byte a group cycle, tready 0 for 3000 core cycles")
    print("  L 0 stands for lengths drawn from 4 to 12 bytes. Every line holds for all seeds and builds listed.")
    table = {}
    for item, result in backlog_results:
        binary, folder, seed, length, count, interval, channels = item
        if result is None:
            print("  BENCH FAILED in %s" % folder)
            failures += 1
            continue
        table.setdefault((length, count, channels), set()).add(result)
    for (length, count, channels), results in sorted(table.items()):
        for beats, cycles, frames, before_idle, rate in sorted(results, key=str):
            print("  L %4d frames %2d channels %2d: beats %4d in %4d cycles, %2d frames before the first idle cycle%s"
                  % (length, frames, channels, beats, cycles, before_idle,
                     "" if before_idle < frames else " (none)")
                  + (", then %.2f cycles a frame" % rate if rate else ""))
        if len(results) > 1:
            print("    (differs between seeds or builds)")

    print("Latency: one frame alone at line rate, core cycles from the end of the word holding its last byte")
    worst = {}
    for item, found in latency_results:
        binary, folder, seed, mode, length, align = item
        if found is None:
            print("  NO LATENCY LINES in %s" % folder)
            failures += 1
            continue
        entry = worst.setdefault((mode, length), [0.0, 0.0, 0])
        entry[0] = max(entry[0], found[1])
        entry[1] = max(entry[1], found[2])
        entry[2] += 1
    old_miss = new_miss = 0
    for (mode, length), (cached, written, runs) in sorted(worst.items()):
        key = {"aes": 25, "des": 2, "clear": 0}[mode]
        old = old_bound(length, mode)
        new = new_bound(length, mode)
        old_slack = min(old - cached, old + key - written)
        new_slack = min(new - cached, new + key - written)
        old_miss += old_slack < 0
        new_miss += new_slack < 0
        print("  %-5s L %4d runs %2d: cached %7.2f, after a key write %7.2f; old bound %7.2f slack %7.2f; "
              "new bound %7.2f slack %7.2f%s" % (mode, length, runs, cached, written, old, old_slack, new, new_slack,
                                                  "  NEW BOUND MISSED" if new_slack < 0 else
                                                  ("  old bound missed" if old_slack < 0 else "")))
    print("Latency lengths over the old bound: %d; over the new bound: %d" % (old_miss, new_miss))
    if failures or new_miss:
        print("PROBE: %d runs failed, %d lengths over the new bound" % (failures, new_miss))
        return 1
    print("PROBE: every run played, the new bound holds for every length measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
