#!/usr/bin/env python3
"""Proof that no scan_in bit reaches a state element or an output of a gate netlist in functional mode."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib"

# Yosys cannot read a statetable, so it leaves the clock gates out. We model the one the design uses from its table:
# the latch is open while CLK is low and takes GATE or SCE, and GCLK is CLK and the latch.
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  wire enable, state;
  \\$_OR_ enable_or (.A(GATE), .B(SCE), .Y(enable));
  \\$_DLATCH_N_ enable_latch (.E(CLK), .D(enable), .Q(state));
  \\$_AND_ clock_and (.A(CLK), .B(state), .Y(GCLK));
endmodule
"""

GATES = {"$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_ANDNOT_"}
STATE = re.compile(r"\$_(DFF|DFFSR|DLATCH)_[NP01]+_")
ROLES = {"C": "clock", "D": "data", "E": "enable", "R": "reset", "S": "set"}
UNKNOWN = 2


def fail(message):
    print(f"scan func proof: FAIL  {message}")
    sys.exit(1)


def check_clock_gate():
    """The modelled clock gate must still have the state table it was modelled from."""
    text = CELL_LIBERTY.read_text()
    cell = re.search(r"cell\s*\(\s*\"?" + CLOCK_GATE + r"\"?\s*\)\s*\{(.*?)\n  cell\s*\(", text, re.S)
    header = r"statetable\s*\(\s*\"CLK GATE SCE\"\s*,\s*\"int_GATE\"\s*\)\s*\{\s*table\s*:\s*"
    table = cell and re.search(header + r"\"(.*?)\"", cell.group(1), re.S)
    output = cell and re.search(r"state_function\s*:\s*\"CLK \* int_GATE\"", cell.group(1))
    if not table or not output or re.sub(r"[\s\\]", "", table.group(1)) != CLOCK_GATE_TABLE:
        fail(f"{CLOCK_GATE} in {CELL_LIBERTY.name} no longer has the state table that the proof models")


def read_design(netlists, top, out, timeout):
    """Yosys reads the cells' functions, the SRAMs as black boxes and the netlists, and checks the hierarchy."""
    model = out / "clock_gate.v"
    model.write_text(CLOCK_GATE_MODEL)
    srams = sorted(SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    design = out / "design.json"
    script = out / "read.ys"
    script.write_text("\n".join([
        f"read_liberty -ignore_miss_func {CELL_LIBERTY}",
        f"read_verilog -icells {model}",
        *[f"read_liberty -lib {path}" for path in srams],
        *[f"read_verilog -noautowire {path}" for path in netlists],
        f"hierarchy -check -top {top}",
        f"write_json {design}",
    ]) + "\n")
    log = out / "yosys.log"
    design.unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {timeout} s (log {log})")
    except FileNotFoundError:
        fail("yosys is not installed")
    if result.returncode != 0 or not design.is_file():
        print(result.stdout.strip()[-2000:])
        fail(f"yosys stopped with code {result.returncode} (log {log})")
    skipped = re.findall(r"Ignoring cell (\S+) ", log.read_text())
    modules = json.loads(design.read_text())["modules"]
    design.unlink()
    return modules, skipped


class Netlist:
    """Flat nets with union-find. Nets 0 and 1 are the constants."""

    def __init__(self):
        self.parent = [0, 1]
        self.gates = []
        self.elements = []
        self.test_pins = []
        self.owners = []

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 2 and second < 2:
            raise ValueError("a net is tied both low and high")
        if second < first:
            first, second = second, first
        self.parent[second] = first


def expand(modules, name, bindings, path, netlist, owner):
    """Flatten one module instance into the netlist. Cells that are not modules become gates or elements."""
    module = modules[name]
    local = {}

    def net(bit):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, str):
            return netlist.new_net()
        if bit not in local:
            local[bit] = netlist.new_net()
        return local[bit]

    for port, outer in bindings.items():
        bits = module["ports"].get(port, {}).get("bits")
        if bits is None or len(bits) != len(outer):
            fail(f"{path or name}: port {port} of {name} does not match its connection")
        for bit, outer_net in zip(bits, outer):
            try:
                netlist.join(net(bit), outer_net)
            except ValueError:
                fail(f"{path}: port {port} of {name} ties a constant net to the other constant")

    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = {port: [net(bit) for bit in bits] for port, bits in cell["connections"].items()}
        instance = f"{path}/{cell_name}" if path else cell_name
        below = modules.get(kind)
        if below is not None and "blackbox" not in below.get("attributes", {}):
            netlist.owners.append((instance, kind))
            if "SCE" in below["ports"]:
                test_enable = connections.setdefault("SCE", [netlist.new_net()])[0]
                netlist.test_pins.append((len(netlist.owners) - 1, test_enable, "SCD" in below["ports"]))
            expand(modules, kind, connections, instance, netlist, len(netlist.owners) - 1)
        elif kind in GATES:
            netlist.gates.append((kind, connections["A"] + connections.get("B", []), connections["Y"][0]))
        elif STATE.fullmatch(kind) or below is not None:
            if below is not None:
                netlist.owners.append((instance, kind))
                element_owner = len(netlist.owners) - 1
                directions = {port: info["direction"] for port, info in below["ports"].items()}
            else:
                element_owner = owner
                directions = cell.get("port_directions", {})
            netlist.elements.append((element_owner, kind, {port: nets for port, nets in connections.items()
                                                           if directions.get(port) == "input"},
                                     [net for port, nets in connections.items()
                                      if directions.get(port) != "input" for net in nets]))
        else:
            where = netlist.owners[owner][1] if owner is not None else name
            fail(f"cell type {kind} in {where} has no rule in the proof")


def evaluate(kind, values):
    if kind == "$_NOT_":
        return UNKNOWN if values[0] == UNKNOWN else 1 - values[0]
    if kind == "$_ANDNOT_":
        values = [values[0], UNKNOWN if values[1] == UNKNOWN else 1 - values[1]]
        kind = "$_AND_"
    if kind == "$_AND_":
        return 0 if 0 in values else (1 if all(value == 1 for value in values) else UNKNOWN)
    if kind == "$_OR_":
        return 1 if 1 in values else (0 if all(value == 0 for value in values) else UNKNOWN)
    if UNKNOWN in values:
        return UNKNOWN
    return values[0] ^ values[1]


def propagate(gates, size):
    """Constant value of every net that the tied inputs and the tie cells decide, UNKNOWN for the others."""
    values = bytearray([UNKNOWN]) * size
    values[0], values[1] = 0, 1
    fanout = defaultdict(list)
    for index, (_, inputs, _) in enumerate(gates):
        for net in inputs:
            fanout[net].append(index)
    pending = list(range(len(gates)))
    while pending:
        kind, inputs, output = gates[pending.pop()]
        if values[output] != UNKNOWN:
            continue
        value = evaluate(kind, [values[net] for net in inputs])
        if value != UNKNOWN:
            values[output] = value
            pending.extend(fanout[output])
    return values, fanout


def reach(source, gates, values, fanout, sinks, outputs):
    """Sinks and outputs that a net reaches through gates whose output is not constant."""
    seen = {source}
    stack = [source]
    reached = []
    reached_outputs = set()
    while stack:
        net = stack.pop()
        reached_outputs.update(outputs.get(net, []))
        reached += sinks.get(net, [])
        for index in fanout.get(net, []):
            output = gates[index][2]
            if values[output] == UNKNOWN and output not in seen:
                seen.add(output)
                stack.append(output)
    return reached, sorted(reached_outputs)


def element_name(netlist, owner):
    instance, kind = netlist.owners[owner]
    return f"{instance} ({kind})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="gate netlist (for the top, its own and the partition's)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--free", action="append", default=[], choices=("scan_en", "scan_mode"),
                        help="leave this test input free instead of low")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--examples", type=int, default=4, help="sinks listed for each scan_in bit that fails")
    args = parser.parse_args()
    started = time.time()
    for path in [CELL_LIBERTY, SRAM_LIBERTY] + args.netlist:
        if not path.exists():
            fail(f"{path} is missing")
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    check_clock_gate()
    tied = [name for name in ("scan_en", "scan_mode") if name not in args.free]

    # Netlist
    modules, skipped = read_design([path.resolve() for path in args.netlist], args.top, args.out, args.timeout)
    if args.top not in modules:
        fail(f"yosys wrote no module {args.top}")
    read_time = time.time() - started
    netlist = Netlist()
    ports = {}
    for name, info in modules[args.top]["ports"].items():
        ports[name] = (info["direction"], [netlist.new_net() for _ in info["bits"]])
    expand(modules, args.top, {name: nets for name, (_, nets) in ports.items()}, "", netlist, None)
    for name in ("scan_in", "scan_en", "scan_mode"):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{args.top} has no input {name}")
    for name in tied:
        netlist.join(ports[name][1][0], 0)
    find = netlist.find
    gates = [(kind, [find(net) for net in inputs], find(output)) for kind, inputs, output in netlist.gates]
    elements = [(owner, kind, {port: [find(net) for net in nets] for port, nets in inputs.items()},
                 [find(net) for net in outputs]) for owner, kind, inputs, outputs in netlist.elements]

    # Drivers
    drivers = Counter(output for _, _, output in gates)
    drivers.update(net for *_, outputs in elements for net in outputs)
    drivers.update(find(net) for name, (direction, nets) in ports.items()
                   if direction == "input" and name not in tied for net in nets)
    shorted = [net for net, count in drivers.items() if count > 1 or net < 2]
    if shorted:
        fail(f"{len(shorted)} nets have more than one driver or a driver on a constant")

    # Constants
    values, fanout = propagate(gates, len(netlist.parent))
    constants = sum(1 for _, _, output in gates if values[output] != UNKNOWN)

    # Sinks: every input of a flop, latch or SRAM, and every output bit
    # The functional constraints put delays on scan_out as well, so a scan_in bit that reaches an output would be an
    # input-to-output path that the false path hides. It fails the proof like a register input.
    sinks = defaultdict(list)
    for index, (_, _, inputs, _) in enumerate(elements):
        for port, nets in inputs.items():
            for net in nets:
                sinks[net].append((index, port))
    outputs = {}
    for name, (direction, nets) in ports.items():
        if direction != "input":
            for bit, net in enumerate(nets):
                outputs.setdefault(find(net), []).append(f"{name}[{bit}]" if len(nets) > 1 else name)

    element_types = Counter(netlist.owners[owner][1] for owner in {owner for owner, *_ in elements})
    srams = sum(count for kind, count in element_types.items() if kind.startswith("RM_IHPSG13_"))
    scan_cells = Counter(netlist.owners[owner][1] for owner, _, _ in netlist.test_pins)
    scan_low = Counter(netlist.owners[owner][1] for owner, net, _ in netlist.test_pins if values[find(net)] == 0)
    selecting = [owner for owner, net, scan_flop in netlist.test_pins if scan_flop and values[find(net)] != 0]
    print(f"scan func proof: {args.top}, {', '.join(str(path) for path in args.netlist)}")
    if skipped:
        print(f"scan func proof: yosys left out {', '.join(skipped)} (no function); {CLOCK_GATE} is modelled "
              f"from its state table")
    print(f"scan func proof: {len(netlist.owners):,} cells and macros, {len(gates):,} gates, "
          f"{len(elements):,} state primitives, read in {read_time:.0f} s")
    free = [name for name in ("scan_en", "scan_mode") if name not in tied] + ["every other input"]
    print(f"scan func proof: tied low {' and '.join(tied) or 'nothing'}, free {' and '.join(free)}, "
          f"{constants:,} gate outputs constant")
    print("scan func proof: state elements " + ", ".join(f"{count:,} {kind}" for kind, count in
                                                          sorted(element_types.items())))
    print("scan func proof: SCE low on " + ", ".join(f"{scan_low[kind]:,} of {count:,} {kind}"
                                                       for kind, count in sorted(scan_cells.items())))
    for owner in selecting[:args.examples]:
        print(f"    SCE not low: {element_name(netlist, owner)}")

    # Reach of each scan_in bit
    scan_in = ports["scan_in"][1]
    failing = 0
    total = Counter()
    for bit, source in enumerate(scan_in):
        reached, reached_outputs = reach(find(source), gates, values, fanout, sinks, outputs)
        if not reached and not reached_outputs:
            continue
        failing += 1
        # A flop is two primitives (Q and Q_N) and an SRAM bus pin is several bits, so sinks count once.
        pins = {}
        for index, port in reached:
            owner, kind, _, _ = elements[index]
            role = ROLES.get(port, "input") if kind.startswith("$_") else port
            pins[(owner, role)] = f"{netlist.owners[owner][1]} {role if kind.startswith('$_') else 'input'}"
        kinds = Counter(pins.values())
        kinds.update({"output": len(reached_outputs)})
        total.update(kinds)
        print(f"scan_in[{bit}] reaches " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())
                                                     if count))
        examples = [f"{element_name(netlist, owner)} {role}" for owner, role in pins]
        for example in (examples + [f"output {name}" for name in reached_outputs])[:args.examples]:
            print(f"    {example}")

    elapsed = time.time() - started
    faults = []
    if selecting:
        scan_flops = sum(1 for *_, scan_flop in netlist.test_pins if scan_flop)
        faults.append(f"SCE not held low on {len(selecting):,} of {scan_flops:,} scan flops")
    if failing:
        faults.append(f"{failing} of {len(scan_in)} scan_in bits reach state elements or outputs ("
                      + ", ".join(f"{count} {kind}" for kind, count in sorted(total.items()) if count) + ")")
    if faults:
        fail(f"{args.top}: {', '.join(faults)}, {elapsed:.0f} s")
    state_count = sum(element_types.values())
    print(f"scan func proof: PASS  {args.top}: every scan flop has SCE low, and none of {len(scan_in)} scan_in bits "
          f"reaches an input of {state_count:,} state elements ({srams} SRAMs) or an output, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
