#!/usr/bin/env python3
"""Scan proofs on a gate netlist: scan_in bits in functional mode, synchronizer stages in shift mode."""
import argparse
import fnmatch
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
PROOF = "scan func proof"
LISTED_STAGES = 16

# Shift constraints, as the proof reads them
CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+(?:\{([^{}\[\]]+)\}|([^\s{}\[\]]+))\]")
HOLD_PATH = re.compile(r"set_false_path\s+-hold\s+-to\s+\[get_pins\s+-hierarchical\s+"
                       r"(?:\{([^{}\[\]]+)\}|([^\s{}\[\]]+))\]")


def fail(message):
    print(f"{PROOF}: FAIL  {message}")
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
        self.names = []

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
            netlist.names.append(cell_name)
            if "SCE" in below["ports"]:
                test_enable = connections.setdefault("SCE", [netlist.new_net()])[0]
                netlist.test_pins.append((len(netlist.owners) - 1, test_enable, "SCD" in below["ports"]))
            expand(modules, kind, connections, instance, netlist, len(netlist.owners) - 1)
        elif kind in GATES:
            netlist.gates.append((kind, connections["A"] + connections.get("B", []), connections["Y"][0]))
        elif STATE.fullmatch(kind) or below is not None:
            if below is not None:
                netlist.owners.append((instance, kind))
                netlist.names.append(cell_name)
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


def reach(source, gates, values, fanout, sinks, outputs, cone=None):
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
    if cone is not None:
        cone.update(seen)
    return reached, sorted(reached_outputs)


def element_name(netlist, owner):
    instance, kind = netlist.owners[owner]
    return f"{instance} ({kind})"


def sink_pins(reached, elements, netlist):
    """Reached sinks by cell and role. A flop is two primitives (Q and Q_N) and an SRAM bus pin is several bits, so
    each cell and role counts once."""
    pins = {}
    for index, port in reached:
        owner, kind, _, _ = elements[index]
        role = ROLES.get(port, "input") if kind.startswith("$_") else port
        pins[(owner, role)] = f"{netlist.owners[owner][1]} {role if kind.startswith('$_') else 'input'}"
    return pins


def read_constraints(path):
    """Case analysis and hold false paths of an SDC file. A line of either kind that the proof cannot read fails."""
    if not path.is_file():
        fail(f"{path} is missing")
    cases = []
    endpoints = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        command = line.strip()
        words = command.split()
        if not words:
            continue
        if words[0] == "set_case_analysis":
            match = CASE.fullmatch(command)
            if match is None or not (match.group(2) or match.group(3)).split():
                fail(f"{path}:{number}: case analysis not understood: {command}")
            cases.append((int(match.group(1)), (match.group(2) or match.group(3)).split(), number))

        # A false path with -setup alone leaves hold checked, so it needs no proof here.
        elif words[0] == "set_false_path" and not ("-setup" in words and "-hold" not in words):
            match = HOLD_PATH.fullmatch(command)
            if match is None or not (match.group(1) or match.group(2)).split():
                fail(f"{path}:{number}: false path not understood: {command}")
            for pattern in (match.group(1) or match.group(2)).split():
                instance, _, pin = pattern.rpartition("/")
                if not instance or not pin:
                    fail(f"{path}:{number}: {pattern} is not an instance and pin pattern")
                endpoints.append((instance, pin, number))
    return cases, endpoints


def resolve(netlist, ports, tied_nets):
    """Gates and state elements on their merged nets, a check for shorts, and the constants."""
    find = netlist.find
    gates = [(kind, [find(net) for net in inputs], find(output)) for kind, inputs, output in netlist.gates]
    elements = [(owner, kind, {port: [find(net) for net in nets] for port, nets in inputs.items()},
                 [find(net) for net in outputs]) for owner, kind, inputs, outputs in netlist.elements]

    drivers = Counter(output for _, _, output in gates)
    drivers.update(net for *_, outputs in elements for net in outputs)
    drivers.update(find(net) for direction, nets in ports.values()
                   if direction == "input" for net in nets if net not in tied_nets)
    shorted = [net for net, count in drivers.items() if count > 1 or net < 2]
    if shorted:
        fail(f"{len(shorted)} nets have more than one driver or a driver on a constant")

    values, fanout = propagate(gates, len(netlist.parent))
    return gates, elements, values, fanout


def output_bits(ports, find):
    outputs = {}
    for name, (direction, nets) in ports.items():
        if direction != "input":
            for bit, net in enumerate(nets):
                outputs.setdefault(find(net), []).append(f"{name}[{bit}]" if len(nets) > 1 else name)
    return outputs


def print_header(args, netlist, gates, elements, skipped, read_time):
    print(f"{PROOF}: {args.top}, {', '.join(str(path) for path in args.netlist)}")
    if skipped:
        print(f"{PROOF}: yosys left out {', '.join(skipped)} (no function); {CLOCK_GATE} is modelled "
              f"from its state table")
    print(f"{PROOF}: {len(netlist.owners):,} cells and macros, {len(gates):,} gates, "
          f"{len(elements):,} state primitives, read in {read_time:.0f} s")


def prove_func(args, netlist, ports, tied, skipped, started, read_time):
    for name in tied:
        netlist.join(ports[name][1][0], 0)
    find = netlist.find
    tied_nets = {net for name in tied for net in ports[name][1]}
    gates, elements, values, fanout = resolve(netlist, ports, tied_nets)
    constants = sum(1 for _, _, output in gates if values[output] != UNKNOWN)

    # Sinks: every input of a flop, latch or SRAM, and every output bit
    # The functional constraints put delays on scan_out as well, so a scan_in bit that reaches an output would be an
    # input-to-output path that the false path hides. It fails the proof like a register input.
    sinks = defaultdict(list)
    for index, (_, _, inputs, _) in enumerate(elements):
        for port, nets in inputs.items():
            for net in nets:
                sinks[net].append((index, port))
    outputs = output_bits(ports, find)

    element_types = Counter(netlist.owners[owner][1] for owner in {owner for owner, *_ in elements})
    srams = sum(count for kind, count in element_types.items() if kind.startswith("RM_IHPSG13_"))
    scan_cells = Counter(netlist.owners[owner][1] for owner, _, _ in netlist.test_pins)
    scan_low = Counter(netlist.owners[owner][1] for owner, net, _ in netlist.test_pins if values[find(net)] == 0)
    selecting = [owner for owner, net, scan_flop in netlist.test_pins if scan_flop and values[find(net)] != 0]
    print_header(args, netlist, gates, elements, skipped, read_time)
    free = [name for name in ("scan_en", "scan_mode") if name not in tied] + ["every other input"]
    print(f"{PROOF}: tied low {' and '.join(tied) or 'nothing'}, free {' and '.join(free)}, "
          f"{constants:,} gate outputs constant")
    print(f"{PROOF}: state elements " + ", ".join(f"{count:,} {kind}" for kind, count in
                                                   sorted(element_types.items())))
    print(f"{PROOF}: SCE low on " + ", ".join(f"{scan_low[kind]:,} of {count:,} {kind}"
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
        pins = sink_pins(reached, elements, netlist)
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
    print(f"{PROOF}: PASS  {args.top}: every scan flop has SCE low, and none of {len(scan_in)} scan_in bits "
          f"reaches an input of {state_count:,} state elements ({srams} SRAMs) or an output, {elapsed:.0f} s")


def prove_shift(args, modules, netlist, ports, cases, endpoints, skipped, started, read_time):
    # Case analysis of the level's shift constraints
    tied_nets = set()
    tied_names = {0: set(), 1: set()}
    for value, patterns, number in cases:
        for pattern in patterns:
            matched = False
            for name, (direction, nets) in ports.items():
                if direction != "input":
                    continue
                if fnmatch.fnmatchcase(name, pattern):
                    bits = list(range(len(nets)))
                else:
                    bits = [bit for bit in range(len(nets)) if fnmatch.fnmatchcase(f"{name}[{bit}]", pattern)]
                for bit in bits:
                    try:
                        netlist.join(nets[bit], value)
                    except ValueError:
                        fail(f"{args.constraints}:{number}: {name} is held both low and high")
                    tied_nets.add(nets[bit])
                    tied_names[value].add(name if len(bits) == len(nets) else f"{name}[{bit}]")
                    matched = True
            if not matched:
                fail(f"{args.constraints}:{number}: {pattern} matches no input of {args.top}")
    find = netlist.find
    gates, elements, values, fanout = resolve(netlist, ports, tied_nets)
    constants = sum(1 for _, _, output in gates if values[output] != UNKNOWN)

    # Synchronizer stages, matched as the hold false path matches them
    stages = set()
    for pattern, pin, number in endpoints:
        matched = {owner for owner, (_, kind) in enumerate(netlist.owners)
                   if pin in modules.get(kind, {}).get("ports", {})
                   and fnmatch.fnmatchcase(netlist.names[owner], pattern)}
        if not matched:
            fail(f"{args.exceptions}:{number}: {pattern}/{pin} matches no pin of {args.top}")
        stages |= matched
    stage_nets = defaultdict(list)
    for owner, _, _, outputs in elements:
        if owner in stages:
            stage_nets[owner] += outputs
    stateless = stages - stage_nets.keys()
    if stateless:
        fail(f"{len(stateless)} cells under the hold false path hold no state, among them "
             f"{element_name(netlist, min(stateless))}")

    # Sinks: every input of every other flop, latch or SRAM, and every output bit
    # The stages' own inputs stay among the sinks, so that a stage feeding another is counted, but they fail nothing.
    sinks = defaultdict(list)
    for index, (_, _, inputs, _) in enumerate(elements):
        for port, nets in inputs.items():
            for net in nets:
                sinks[net].append((index, port))
    outputs = output_bits(ports, find)

    element_types = Counter(netlist.owners[owner][1] for owner in {owner for owner, *_ in elements})
    srams = sum(count for kind, count in element_types.items() if kind.startswith("RM_IHPSG13_"))
    scan_cells = Counter(netlist.owners[owner][1] for owner, _, _ in netlist.test_pins)
    scan_high = Counter(netlist.owners[owner][1] for owner, net, _ in netlist.test_pins if values[find(net)] == 1)
    holding = [owner for owner, net, scan_flop in netlist.test_pins if scan_flop and values[find(net)] != 1]
    print_header(args, netlist, gates, elements, skipped, read_time)
    held = [f"tied {level} {', '.join(sorted(tied_names[value]))}" for value, level in ((1, "high"), (0, "low"))
            if tied_names[value]]
    print(f"{PROOF}: case analysis of {args.constraints}: {', '.join(held)}, free every other input, "
          f"{constants:,} gate outputs constant")
    print(f"{PROOF}: state elements " + ", ".join(f"{count:,} {kind}" for kind, count in
                                                   sorted(element_types.items())))
    print(f"{PROOF}: SCE high on " + ", ".join(f"{scan_high[kind]:,} of {count:,} {kind}"
                                                 for kind, count in sorted(scan_cells.items())))
    for owner in holding[:args.examples]:
        print(f"    SCE not high: {element_name(netlist, owner)}")
    stage_types = Counter(netlist.owners[owner][1] for owner in stages)
    lines = sorted({number for *_, number in endpoints})
    print(f"{PROOF}: hold false path of {args.exceptions} (line {', '.join(map(str, lines))}) to "
          + " and ".join(f"{pattern}/{pin}" for pattern, pin, _ in endpoints) + ": "
          + ", ".join(f"{count:,} {kind}" for kind, count in sorted(stage_types.items())))

    # Forward cone of each stage
    cone = set()
    failing = 0
    feeding = 0
    stopped = 0
    total = Counter()
    for owner in sorted(stages, key=lambda owner: netlist.owners[owner][0]):
        reached = []
        reached_outputs = set()
        own_cone = set()
        for net in stage_nets[owner]:
            found, found_outputs = reach(net, gates, values, fanout, sinks, outputs, own_cone)
            reached += found
            reached_outputs.update(found_outputs)
        cone |= own_cone
        stopped += any(values[gates[index][2]] != UNKNOWN for net in own_cone for index in fanout.get(net, []))
        own = [(index, port) for index, port in reached if elements[index][0] in stages]
        other = [(index, port) for index, port in reached if elements[index][0] not in stages]
        feeding += bool(own)
        if not other and not reached_outputs:
            continue
        failing += 1
        pins = sink_pins(other, elements, netlist)
        kinds = Counter(pins.values())
        kinds.update({"output": len(reached_outputs)})
        total.update(kinds)
        if failing > LISTED_STAGES:
            continue
        print(f"{netlist.owners[owner][0]} reaches " + ", ".join(f"{count} {kind}" for kind, count in
                                                                 sorted(kinds.items()) if count))
        examples = [f"{element_name(netlist, sink)} {role}" for sink, role in pins]
        for example in (examples + [f"output {name}" for name in sorted(reached_outputs)])[:args.examples]:
            print(f"    {example}")
    if failing > LISTED_STAGES:
        print(f"    and {failing - LISTED_STAGES} more stages")
    sources = {net for nets in stage_nets.values() for net in nets}
    edge = {index for net in cone for index in fanout.get(net, []) if values[gates[index][2]] != UNKNOWN}
    print(f"{PROOF}: forward cones: {len(cone - sources):,} gate outputs, {len(edge):,} gates on their edge held "
          f"constant, {stopped} stages stop at such a gate and {feeding} reach another stage")

    elapsed = time.time() - started
    faults = []
    if holding:
        scan_flops = sum(1 for *_, scan_flop in netlist.test_pins if scan_flop)
        faults.append(f"SCE not held high on {len(holding):,} of {scan_flops:,} scan flops")
    if failing:
        faults.append(f"{failing} of {len(stages)} synchronizer stages reach state elements or outputs ("
                      + ", ".join(f"{count} {kind}" for kind, count in sorted(total.items()) if count) + ")")
    if faults:
        fail(f"{args.top}: {', '.join(faults)}, {elapsed:.0f} s")
    others = sum(element_types.values()) - len(stages)
    print(f"{PROOF}: PASS  {args.top}: every scan flop has SCE high, and the Q of none of {len(stages)} "
          f"synchronizer stages reaches an input of {others:,} other state elements ({srams} SRAMs) or an output, "
          f"{elapsed:.0f} s")


def main():
    global PROOF
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="gate netlist (for the top, its own and the partition's)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", choices=("func", "shift"), default="func",
                        help="func: scan_in bits with the test inputs low; shift: synchronizer stages under the "
                             "shift case analysis")
    parser.add_argument("--free", action="append", default=[], choices=("scan_en", "scan_mode"),
                        help="leave this test input free instead of low (func)")
    parser.add_argument("--constraints", type=Path, help="the level's shift constraints, for the case analysis (shift)")
    parser.add_argument("--exceptions", type=Path,
                        help="constraints whose hold false paths name the stages (shift, default --constraints)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--examples", type=int, default=4, help="sinks listed for each source that fails")
    args = parser.parse_args()
    started = time.time()
    if args.mode == "shift":
        PROOF = "scan shift proof"
        if args.constraints is None or args.free:
            fail("shift mode needs --constraints and takes no --free")
        args.exceptions = args.exceptions or args.constraints
    elif args.constraints or args.exceptions:
        fail("--constraints and --exceptions belong to shift mode")
    for path in [CELL_LIBERTY, SRAM_LIBERTY] + args.netlist:
        if not path.exists():
            fail(f"{path} is missing")
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    check_clock_gate()
    if args.mode == "shift":
        cases = read_constraints(args.constraints)[0]
        endpoints = read_constraints(args.exceptions)[1]
        if not cases:
            fail(f"{args.constraints} holds no case analysis")
        if not endpoints:
            fail(f"{args.exceptions} holds no hold false path")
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
    if args.mode == "shift":
        prove_shift(args, modules, netlist, ports, cases, endpoints, skipped, started, read_time)
    else:
        prove_func(args, netlist, ports, tied, skipped, started, read_time)


if __name__ == "__main__":
    main()
