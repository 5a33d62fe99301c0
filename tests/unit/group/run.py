# Builds the dsmac_group unit testbenches with Verilator, generates the cases of the end-to-end bench and runs them
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
# A hung bench fails after ten minutes rather than holding CI
BENCH_TIMEOUT = "600"


def sources():
    libs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(libs, "sg13g2_sram", "verilog")
    cells = os.path.join(libs, "sg13g2_stdcell", "verilog")
    group = os.path.join(ROOT, "rtl", "group")
    common = os.path.join(ROOT, "rtl", "common")
    files = [os.path.join(common, name + ".sv") for name in (
        "clock_mux", "reset_sync", "sync_2ff", "sram_1p_256x32", "sram_2p_512x32")]
    files += [os.path.join(group, name) for name in sorted(os.listdir(group)) if name.endswith(".sv")]
    files += [
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
    ]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit("run.py: missing sources: " + ", ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "group"))
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--seed", default="1")
    parser.add_argument("case", nargs="*", help="case names (pointer_crossing for the crossing bench); all by default")
    args = parser.parse_args()

    cases_folder = os.path.join(args.build, "cases")
    generated = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), cases_folder, "--seed", args.seed])
    if generated.returncode != 0:
        print("0 passed, 1 failed (case generation)")
        return 1
    cases = args.case or sorted(os.listdir(cases_folder))

    # The macro models need FUNCTIONAL to skip their timing checks
    def build(top):
        command = ["verilator", "--binary", "--timing", "-j", args.jobs, "--Mdir", os.path.join(args.build, top),
                   "--top-module", top, "-o", top, "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--assert"] + sources() + [os.path.join(HERE, top + ".sv")]
        built = subprocess.run(command, capture_output=True, text=True)
        if built.returncode != 0:
            sys.stdout.write(built.stdout + built.stderr)
        return built.returncode == 0

    def run(top, label, plusargs):
        run = subprocess.run(["timeout", BENCH_TIMEOUT, os.path.join(args.build, top, top)] + plusargs,
                             capture_output=True, text=True)
        lines = [line for line in (run.stdout + run.stderr).splitlines() if top in line or "Assert" in line]
        good = run.returncode == 0 and any(line.endswith(top + " PASS") for line in lines)
        shown = lines if len(lines) <= 28 else lines[:20] + ["..."] + lines[-8:]
        for line in shown:
            print(line)
        print("%s %s" % ("PASS" if good else "FAIL", label))
        return good

    passed = 0
    failed = 0
    for top in ("dsmac_group_tb", "pointer_crossing_tb"):
        if not build(top):
            print("FAIL build of %s" % top)
            failed += 1
    if failed:
        print("%d passed, %d failed" % (passed, failed))
        return 1
    if not args.case or "pointer_crossing" in args.case:
        good = run("pointer_crossing_tb", "pointer_crossing", [])
        passed += good
        failed += not good
    for case in cases:
        if case == "pointer_crossing":
            continue
        good = run("dsmac_group_tb", case, ["+case=" + os.path.join(cases_folder, case)])
        passed += good
        failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
