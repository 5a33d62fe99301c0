#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELLS = PDK / "sg13g2_stdcell" / "verilog"
SRAMS = PDK / "sg13g2_sram" / "verilog"
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
HALF_PERIOD = 20


def fail(message):
    print(f"scan shift: FAIL  {message}")
    sys.exit(1)


def read_modules(paths):
    """Module bodies of the netlists by name."""
    modules = {}
    for path in paths:
        if not path.is_file():
            fail(f"netlist {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def ports(body):
    """Direction and width of each port, in declaration order."""
    found = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            found.append((name.strip(), direction, width))
    return found


def instances(body):
    """Masters instantiated in a module body, with their counts."""
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z_\\][^\s(]*)\s+(\\\S+|[\w$\[\]]+)\s*\(", body, re.M):
        master = match.group(1)
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return counts


def flatten(modules, top):
    """Leaf cells under the top, counted through every level of hierarchy."""
    leaves = {}
    for master, count in instances(modules[top]).items():
        if master in modules:
            for leaf, below in flatten(modules, master).items():
                leaves[leaf] = leaves.get(leaf, 0) + count * below
        else:
            leaves[master] = leaves.get(master, 0) + count
    return leaves


def cell_models(out):
    """The kit's cell models, with a small delay on every flop and latch output.

    Without it, a flop behind a longer clock path (clock gate, clock mux, tree
    buffers) takes its edge some delta cycles later than its chain neighbour
    and can capture the neighbour's new value, so bits vanish from the chain
    (three in one partition chain after clock tree synthesis). The clock gate
    keeps its zero delay, since its output is a clock."""
    source = (CELLS / "sg13g2_stdcell.v").read_text()
    patched = []
    for chunk in re.split(r"(?=^module )", source, flags=re.M):
        name = re.match(r"module\s+(\w+)", chunk)
        sequential = name and re.search(r"\bihp_(dff|latch)", chunk) and "gcp" not in name.group(1)
        if sequential:
            chunk = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #0.1 (\3,", chunk, flags=re.M)
        patched.append(chunk)
    path = out / "sg13g2_stdcell_shift.v"
    path.write_text("".join(patched))
    return path


def streams(width, fill, seed):
    """Per chain, the bits to shift in: zeros until every flop holds 0, then
    ones, 0011 and random bits, then zeros again to bring them all out."""
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        bits = [0] * fill + [1] * 64 + [(index // 2) % 2 for index in range(64)]
        bits += [generator.randint(0, 1) for _ in range(256)] + [0] * fill
        columns.append(bits)
    return columns


def testbench(top, top_ports, shift_clocks, width, cycles, out):
    connections = []
    for name, direction, port_width in top_ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            continue
        elif name in shift_clocks:
            value = "scan_clk"
        elif name in ("scan_mode", "scan_en") or name.endswith("rst_n"):
            value = f"{port_width}'b" + "1" * port_width
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;

  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg scan_clk = 0;
  integer cycle;
  integer file;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  // Sample just before each new bit is applied, so that sample k follows k edges.
  initial begin
    $readmemb("{out / 'stimulus.mem'}", stimulus);
    file = $fopen("{out / 'response.txt'}", "w");
    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
      #{HALF_PERIOD // 2};
      $fdisplay(file, "%b", scan_out);
      if (cycle < {cycles})
        scan_in = stimulus[cycle];
      #{HALF_PERIOD - HALF_PERIOD // 2} scan_clk = 1;
      #{HALF_PERIOD} scan_clk = 0;
    end
    $fclose(file);
    $finish;
  end

endmodule
"""
    path = out / "scan_shift_tb.v"
    path.write_text(text)
    return path


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with code {result.returncode} (log {log})")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="gate netlist (for the top, its own and the partition's)")
    parser.add_argument("--top", required=True, help="module to shift")
    parser.add_argument("--shift-clock", action="append", default=[],
                        help="input that carries the scan clock besides scan_clk")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not (CELLS / "sg13g2_stdcell.v").is_file():
        fail(f"no IHP SG13G2 cell models under {CELLS} (is PDK_ROOT set?)")
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Netlist
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} is not in {', '.join(str(path) for path in args.netlist)}")
    top_ports = ports(modules[args.top])
    widths = {name: port_width for name, _, port_width in top_ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        fail(f"{args.top} has no scan_in and scan_out of one width")
    width = widths["scan_in"]
    leaves = flatten(modules, args.top)
    scan_flops = sum(count for master, count in leaves.items() if SCAN_FLOP.fullmatch(master))
    srams = sorted(master for master in leaves if master.startswith("RM_IHPSG13_"))
    unknown = sorted(master for master in leaves
                     if not master.startswith("sg13g2_") and not master.startswith("RM_IHPSG13_"))
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    print(f"scan shift: {args.top}, {width} chains, {scan_flops} scan flops, "
          f"{sum(leaves.values())} cells and macros")

    # Stimulus
    fill = args.max_length + 32
    columns = streams(width, fill, args.seed)
    cycles = len(columns[0])
    with open(args.out / "stimulus.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(columns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # Simulation
    sources = [testbench(args.top, top_ports, set(args.shift_clock + ["scan_clk"]), width, cycles, args.out)]
    sources += args.netlist + [CELLS / "sg13g2_udp.v", cell_models(args.out)]
    sources += [SRAMS / f"{name}.v" for name in srams]
    sources += [SRAMS / name for name in SRAM_CORES] if srams else []
    binary = args.out / "scan_shift.vvp"
    compile_time = run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(path) for path in sources],
                       args.out / "compile.log", args.timeout)
    response = args.out / "response.txt"
    response.unlink(missing_ok=True)
    shift_time = run(["vvp", "-n", str(binary)], args.out / "simulation.log", args.timeout)
    binary.unlink()
    print(f"scan shift: {cycles} shift cycles, compile {compile_time:.0f} s, simulation {shift_time:.0f} s")

    # Chains
    if not response.is_file():
        fail("the simulation wrote no response")
    samples = response.read_text().split()
    if len(samples) != cycles + 1 or any(len(sample) != width for sample in samples):
        fail(f"response has {len(samples)} samples, expected {cycles + 1} of {width} bits")
    faults = []
    lengths = {}
    for chain in range(width):
        seen = [sample[width - 1 - chain] for sample in samples]
        first_one = next((cycle for cycle in range(fill, len(seen)) if seen[cycle] == "1"), None)
        if first_one is None:
            faults.append(f"chain {chain} is broken: no 1 came out of scan_out[{chain}] "
                          f"(it ends on {seen[-1]})")
            continue
        length = first_one - fill
        wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != str(columns[chain][cycle - length])]
        lengths[chain] = length
        if wrong:
            cycle = wrong[0]
            faults.append(f"chain {chain} ({length} flops): {len(wrong)} of {len(seen) - length} bits wrong, "
                          f"first at cycle {cycle}, expected {columns[chain][cycle - length]}, got {seen[cycle]}")
        if length > args.max_length:
            faults.append(f"chain {chain} holds {length} flops, more than {args.max_length}")

    report = [f"{'chain':>5}  {'flops':>5}"]
    report += [f"{chain:>5}  {lengths.get(chain, 'broken'):>5}" for chain in range(width)]
    report += [f"total  {sum(lengths.values())} of {scan_flops} scan flops"]
    print("\n".join(report))
    if len(lengths) == width and sum(lengths.values()) != scan_flops:
        faults.append(f"the chains hold {sum(lengths.values())} flops, the netlist has {scan_flops} scan flops")
    (args.out / "report.txt").write_text("\n".join(report + faults) + "\n")
    if faults:
        for fault in faults:
            print(f"scan shift: {fault}")
        fail(f"{len(faults)} of the checks on {width} chains failed")
    print(f"scan shift: PASS  {width} chains, {min(lengths.values())} to {max(lengths.values())} flops, "
          f"patterns 0, 1, 0011 and random through each")


if __name__ == "__main__":
    main()
