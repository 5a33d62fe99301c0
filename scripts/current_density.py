"""DC current density on the supply grid of one level, from the currents of sign-off's IR analysis."""
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
import time

import odb


def fail(message):
    print(f"current_density: ERROR {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="name of the level in the report")
parser.add_argument("--db", required=True, help="the level's final database")
parser.add_argument("--ir", required=True,
                    help="sign-off's ir folder (NET.current.csv, NET.log and NET.tcl), with the run's report.json above it")
parser.add_argument("--tech-lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--via-reach", type=float, default=5.0,
                    help="um; farthest that the analysis puts a via's nodes from the via's outline")
parser.add_argument("--report", help="copy of the printed report")
args = parser.parse_args()

started = time.time()
lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


# Limits
# A cut layer's value is taken as mA per cut, a routing layer's as mA per um of width.
limits = {}
layer_types = {}
if not os.path.isfile(args.tech_lef):
    fail(f"no technology LEF at {args.tech_lef}")
with open(args.tech_lef) as lef:
    layer = None
    for line in lef:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            layer_types[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{args.tech_lef}: DCCURRENTDENSITY of {layer} is not a single average value: {line.strip()}")
            limits[layer] = float(words[2])
if not limits:
    fail(f"{args.tech_lef} gives no DCCURRENTDENSITY")

# Database
# odb aborts the whole process on a damaged file, so a child reads it first.
if not os.path.isfile(args.db):
    fail(f"no database at {args.db}")
child = os.fork()
if child == 0:
    odb.read_db(odb.dbDatabase.create(), args.db)
    os._exit(0)
_, status = os.waitpid(child, 0)
if not os.WIFEXITED(status) or os.WEXITSTATUS(status) != 0:
    fail(f"cannot read {args.db}")
database = odb.dbDatabase.create()
odb.read_db(database, args.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{args.db} holds no block")
block = database.getChip().getBlock()

# The currents must come from a sign-off run on this very database.
report_path = os.path.join(os.path.dirname(os.path.normpath(args.ir)), "report.json")
if not os.path.isfile(report_path):
    fail(f"no sign-off report at {report_path}")
try:
    with open(report_path) as stream:
        inputs = json.load(stream)["inputs"]
except (ValueError, KeyError):
    fail(f"{report_path} has no inputs")
digests = [digest for name, digest in inputs.items() if name.endswith(".odb")]
if len(digests) != 1:
    fail(f"{report_path} names {len(digests)} databases")
with open(args.db, "rb") as stream:
    if hashlib.file_digest(stream, "sha256").hexdigest() != digests[0]:
        fail(f"{args.ir} comes from a sign-off run on another database than {args.db}")

tech = database.getTech()
unit = block.getDbUnitsPerMicron()
layer_names = [layer.getName() for layer in tech.getLayers()]

# Spatial bins
BIN = 20 * unit


class Bins:
    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        for i in range(box[0] // BIN, box[2] // BIN + 1):
            for j in range(box[1] // BIN, box[3] // BIN + 1):
                self.cells[(i, j)].append(item)

    def near(self, x, y):
        return self.cells.get((x // BIN, y // BIN), [])

    def around(self, x, y, reach):
        found = {}
        for i in range((x - reach) // BIN, (x + reach) // BIN + 1):
            for j in range((y - reach) // BIN, (y + reach) // BIN + 1):
                for item in self.cells.get((i, j), []):
                    found[id(item)] = item
        return found.values()


def contains(box, x, y):
    return box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1


def touch(one, other):
    return one[0] <= other[2] + 1 and other[0] <= one[2] + 1 and one[1] <= other[3] + 1 and other[1] <= one[3] + 1


def distance(box, x, y):
    return math.hypot(max(0, box[0] - x, x - box[2]), max(0, box[1] - y, y - box[3]))


def short_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def transformed(transform, shape):
    corners = []
    for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x_a, y_a), (x_b, y_b) = corners
    return (min(x_a, x_b), min(y_a, y_b), max(x_a, x_b), max(y_a, y_b))


def um(value):
    return f"{value / unit:.3f}"


# Shapes of one supply net
# Grid shapes are the special wires, the metal of every via, the block pins,
# the pins of macros and the analysis's own sources. Cell pins are searched
# only for what no grid shape holds, since a cell's own Metal1 is narrower
# than the rail over it.
def net_shapes(net, sources):
    grid = collections.defaultdict(Bins)
    cells = collections.defaultdict(Bins)
    sites = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                grid[box.getTechLayer().getName()].add(outline, (outline, box.getWireShapeType().lower()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = 0
            cut_layer = None
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                outline = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if layer.getType() == "CUT":
                    cuts += 1
                    cut_layer = layer.getName()
                else:
                    grid[layer.getName()].add(outline, (outline, f"{via.getName()} metal"))
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            key = (pair, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            # Vias of the same outline on the same spot are one piece of metal, so their cuts do not add.
            site = sites.setdefault(key, {"pair": pair, "cut": cut_layer, "box": key[1:], "cuts": 0,
                                          "names": set(), "current": 0.0, "rows": 0})
            site["cuts"] = max(site["cuts"], cuts)
            site["names"].add(via.getName())
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                grid[box.getTechLayer().getName()].add(outline, (outline, f"block pin {port.getName()}"))
    for layer, outline in sources:
        grid[layer].add(outline, (outline, "source"))
    for terminal in net.getITerms():
        instance = terminal.getInst()
        master = instance.getMaster()
        target = grid if master.isBlock() else cells
        transform = instance.getTransform()
        label = f"pin {terminal.getMTerm().getName()} of {instance.getName()} ({master.getName()})"
        for pin in terminal.getMTerm().getMPins():
            for shape in pin.getGeometry():
                if shape.getTechLayer() is not None:
                    outline = transformed(transform, shape)
                    target[shape.getTechLayer().getName()].add(outline, (outline, label))
    via_bins = collections.defaultdict(Bins)
    for site in sites.values():
        via_bins[site["pair"]].add(site["box"], site)
    return grid, cells, via_bins, sites


# Supply and sources of the analysis, from sign-off's script
def read_setup(path):
    if not os.path.isfile(path):
        fail(f"no analysis script at {path}")
    with open(path) as script:
        text = script.read()
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', text, re.M)
    if volts is None:
        fail(f"{path} sets no supply voltage")
    setting = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if setting is None:
        return float(volts.group(1)), []
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', setting.group(1))
    return float(volts.group(1)), [(layer, tuple(int(value) for value in box)) for layer, *box in boxes]


# Power and size of the analysis, from its log
def read_log(path):
    if not os.path.isfile(path):
        fail(f"no analysis log at {path}")
    with open(path) as log:
        text = log.read()
    figures = {}
    for key, title in (("power", "Total power"), ("drop", "Worstcase IR drop"), ("resistors", "Number of resistors")):
        found = re.search(rf"^{title}\s*:\s*(\S+)", text, re.M)
        if found is None:
            fail(f"{path} has no '{title}' line")
        figures[key] = float(found.group(1))
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.M):
        fail(f"{path} shows an analysis that did not finish")
    return figures


HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"no current file at {path}")
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError
                rows.append((row[0], round(float(row[1]) * unit), round(float(row[2]) * unit),
                             row[3], round(float(row[4]) * unit), round(float(row[5]) * unit), current))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    return rows


# Overlapping shapes of one net are one piece of metal, so a segment held by
# several is judged at the widest of them.
def wire_match(bins, layer, x0, y0, x1, y1):
    held = [shape for shape in bins[layer].near(x0, y0) if contains(shape[0], x0, y0) and contains(shape[0], x1, y1)]
    if not held:
        return None
    outline, label = max(held, key=lambda shape: short_side(shape[0]))
    return short_side(outline), label, any(shape[1] == "source" for shape in held)


# A cell's terminal node can sit on a pin made of several rectangles, so a
# segment between that node and the rail crosses two or three touching shapes.
# It is judged at the narrowest of them.
def chain_match(grid, cells, layer, x0, y0, x1, y1):
    shapes = list(grid[layer].near(x0, y0)) + list(cells[layer].near(x0, y0))
    if (x1 // BIN, y1 // BIN) != (x0 // BIN, y0 // BIN):
        shapes += list(grid[layer].near(x1, y1)) + list(cells[layer].near(x1, y1))
    first = [shape for shape in shapes if contains(shape[0], x0, y0)]
    last = [shape for shape in shapes if contains(shape[0], x1, y1)]
    best = None
    for one in first:
        for other in last:
            if touch(one[0], other[0]):
                links = [one, other]
            else:
                middle = [shape for shape in shapes if touch(one[0], shape[0]) and touch(shape[0], other[0])]
                if not middle:
                    continue
                links = [one, max(middle, key=lambda shape: short_side(shape[0])), other]
            outline, label = min(links, key=lambda shape: short_side(shape[0]))
            if best is None or short_side(outline) > best[0]:
                best = (short_side(outline), label, False)
    return best


def location(row):
    return f"({um(row[1])}, {um(row[2])}) to ({um(row[4])}, {um(row[5])})"


verdict = True
say(f"Current density of {args.level}: {args.db}, {args.ir}")
say(f"Limits: {args.tech_lef}, DCCURRENTDENSITY AVERAGE (mA/um of width, mA/cut)")

for net_name in args.nets:
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{args.db} has no supply net {net_name}")
    figures = read_log(os.path.join(args.ir, f"{net_name}.log"))
    rows = read_rows(os.path.join(args.ir, f"{net_name}.current.csv"))
    if len(rows) != int(figures["resistors"]):
        fail(f"{net_name}.current.csv has {len(rows)} rows, and the analysis reports {int(figures['resistors'])} "
             "resistors")
    volts, sources = read_setup(os.path.join(args.ir, f"{net_name}.tcl"))
    grid, cells, via_bins, sites = net_shapes(net, sources)

    say()
    say(f"{args.level} {net_name}: {figures['power'] * 1e3:.3g} mW at {volts:g} V in the analysis, "
        f"worst drop {figures['drop'] * 1e3:.3f} mV, {len(rows)} resistors, {len(sites)} via sites")

    worst = {}
    judged = collections.Counter()
    unmatched = []
    on_sources = 0
    reach = round(args.via_reach * unit)

    def judge(kind, ratio, density, text):
        judged[kind] += 1
        if kind not in worst or ratio > worst[kind][0]:
            worst[kind] = (ratio, density, text)

    for row in rows:
        bottom, x0, y0, top, x1, y1, current = row
        for layer in (bottom, top):
            if layer not in limits:
                fail(f"{layer} has no DCCURRENTDENSITY in {args.tech_lef}")

        # Wire segments
        if bottom == top:
            match = wire_match(grid, bottom, x0, y0, x1, y1)
            kind = bottom
            if match is None:
                match = wire_match(cells, bottom, x0, y0, x1, y1) or chain_match(grid, cells, bottom, x0, y0, x1, y1)
                kind = f"{bottom} cell pins"
            if match is None:
                unmatched.append(f"{bottom} {location(row)}: no shape of {net_name} holds both ends")
                continue
            width, label, on_source = match
            on_sources += on_source
            density = abs(current) * 1e3 / (width / unit)
            judge(kind, density / limits[bottom], density,
                  f"{abs(current) * 1e3:.4g} mA over {um(width)} um, {location(row)} on {label}")
            continue

        # Vias
        # A via's nodes may lie a few um off its outline. The row goes to the
        # via nearest to both nodes, and a second via almost as near makes it
        # ambiguous.
        pair = tuple(sorted((bottom, top), key=layer_names.index))
        candidates = sorted((max(distance(site["box"], x0, y0), distance(site["box"], x1, y1)), id(site), site)
                            for site in via_bins[pair].around(x0, y0, reach))
        if not candidates or candidates[0][0] > reach:
            unmatched.append(f"{bottom}-{top} {location(row)}: no via of {net_name} within {args.via_reach} um")
            continue
        if len(candidates) > 1 and candidates[1][0] - candidates[0][0] < unit:
            unmatched.append(f"{bottom}-{top} {location(row)}: two vias are within 1 um of the nearest distance")
            continue
        site = candidates[0][2]
        site["current"] += abs(current)
        site["rows"] += 1

    # Each via is judged on the sum of its rows, since the analysis may split an array into parallel connections.
    for site in sites.values():
        if site["rows"] == 0:
            continue
        if site["cut"] not in limits:
            fail(f"{site['cut']} has no DCCURRENTDENSITY in {args.tech_lef}")
        density = site["current"] * 1e3 / site["cuts"]
        box = site["box"]
        judge(site["cut"], density / limits[site["cut"]], density,
              f"{site['current'] * 1e3:.4g} mA over {site['cuts']} cuts ({site['rows']} rows), "
              f"({um((box[0] + box[2]) // 2)}, {um((box[1] + box[3]) // 2)}) {'/'.join(sorted(site['names']))}")

    say(f"{'Layer':<19} {'judged':>7} {'worst':>10} {'limit':>6} {'ratio':>8}  where")
    for kind in sorted(worst, key=lambda name: (layer_names.index(name.split()[0]), name)):
        ratio, density, text = worst[kind]
        layer = kind.split()[0]
        per = "mA/cut" if layer_types.get(layer) == "CUT" else "mA/um"
        say(f"{kind:<19} {judged[kind]:>7} {density:>10.4g} {limits[layer]:>6g} {ratio:>8.4f}  {per}: {text}")
    if on_sources:
        say(f"{on_sources} segments lie on the analysis's sources, which it holds at the supply, so they carry "
            "almost no current")
    if unmatched:
        say(f"{len(unmatched)} segments match no shape:")
        for text in unmatched[:20]:
            say(f"  {text}")
    net_ratio = max((value[0] for value in worst.values()), default=0.0)
    passed = bool(worst) and not unmatched and net_ratio <= 1.0
    verdict = verdict and passed
    say(f"{args.level} {net_name}: worst ratio {net_ratio:.4f}, {len(unmatched)} unmatched: "
        f"{'PASS' if passed else 'FAIL'}")

say()
say(f"{args.level}: {'PASS' if verdict else 'FAIL'} in {time.time() - started:.0f} s")
if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(0 if verdict else 1)
