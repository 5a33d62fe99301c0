# Builds the bpi_decrypt unit testbench with Verilator and runs it on every case in tests/cases/bpi_decrypt
import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
# A hung bench fails after ten minutes rather than holding CI
BENCH_TIMEOUT = "600"


def sources():
    group = os.path.join(ROOT, "rtl", "group")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(group, name + ".sv") for name in (
        "aes_sbox", "aes_inverse_sbox", "aes_mix_column", "aes_inverse_mix_column", "aes_key_step", "aes_core",
        "des_sbox", "des_core", "bpi_channel_state", "bpi_decrypt")]
    files += [
        os.path.join(ROOT, "rtl", "common", "sram_1p_256x32.sv"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(HERE, "bpi_decrypt_tb.sv"),
    ]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit("run.py: missing sources: " + ", ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "bpi_decrypt"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "bpi_decrypt"))
    parser.add_argument("--jobs", default="2")
    parser.add_argument("case", nargs="*", help="case files; all of --cases when none is given")
    args = parser.parse_args()

    cases = args.case or sorted(glob.glob(os.path.join(args.cases, "*.vec")))
    if not cases:
        sys.exit("run.py: no case files in " + args.cases)

    # Verilator makes only the last level of its folder
    os.makedirs(args.build, exist_ok=True)

    # The macro model prints nothing and needs FUNCTIONAL to skip its timing checks.
    command = ["verilator", "--binary", "--timing", "-j", args.jobs, "--Mdir", args.build, "--top-module",
               "bpi_decrypt_tb", "-o", "bpi_decrypt_tb", "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD"] + sources()
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        sys.stdout.write(built.stdout + built.stderr)
        print("0 passed, %d failed" % len(cases))
        return 1

    passed = 0
    failed = 0
    for case in cases:
        run = subprocess.run(["timeout", BENCH_TIMEOUT, os.path.join(args.build, "bpi_decrypt_tb"), "+vectors=" + case],
                             capture_output=True, text=True)
        lines = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("bpi_decrypt_tb")]
        good = run.returncode == 0 and any(line.endswith("PASS") for line in lines)
        for line in lines[-12:]:
            print(line)
        print("%s %s" % ("PASS" if good else "FAIL", os.path.basename(case)))
        if good:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
