#!/usr/bin/env python3
"""Four-state reset simulation of dsmac in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "xprop_tb.sv"
SIMULATION_SECONDS = 120


def fail(message):
    print(f"xprop: {message}")
    print("XPROP FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "xprop")
    parser.add_argument("--root", type=Path, default=REPOSITORY,
                        help="tree that holds the RTL named in design.json")
    arguments = parser.parse_args()

    # Tools and kit models
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((REPOSITORY / "design.json").read_text())
    sources = [arguments.root / name for name in design["files"]]
    srams = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in srams]
    models = [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in srams]
    models += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    cells = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    for path in sources + libraries + models + cells + [BENCH]:
        if not path.is_file():
            fail(f"{path} is missing")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # RTL netlist
    # Icarus cannot elaborate the RTL itself (indexed part-selects of packed
    # arrays in loops), so Yosys elaborates it with processes turned into
    # flops and multiplexers and writes it back as Verilog. Kit cells and SRAMs
    # stay instances and are simulated from the kit's own models.
    netlist = out / "dsmac_rtl.v"
    script = out / "netlist.ys"
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines.append("read_slang --keep-hierarchy --ignore-assertions --top dsmac "
                 + " ".join(str(path) for path in sources))
    lines += ["hierarchy -check -top dsmac", "proc", "bwmuxmap", "opt_clean",
              f"write_verilog -noattr {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    if netlist.exists():
        netlist.unlink()
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log", 300)

    # Compile and run
    image = out / "xprop.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb", str(BENCH), str(netlist)]
    command += [str(path) for path in models]
    for path in cells:
        command += ["-l", str(path)]
    run(command, out / "iverilog.log", 300)
    log = out / "xprop.log"
    run(["vvp", "-n", str(image)], log, SIMULATION_SECONDS)

    # Verdict
    text = log.read_text()
    unknown = re.findall(r"^UNKNOWN .*$", text, re.MULTILINE)
    summary = re.search(r"^samples .*$", text, re.MULTILINE)
    passed = re.findall(r"^XPROP PASS$", text, re.MULTILINE)
    for line in unknown:
        print(line)
    if summary is None:
        fail(f"no summary line in {log}")
    print(summary.group(0))
    if unknown or len(passed) != 1 or "XPROP FAIL" in text:
        fail(f"see {log}")
    print("XPROP PASS")


if __name__ == "__main__":
    main()
