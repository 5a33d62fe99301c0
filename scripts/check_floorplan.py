"""Holds each placed level and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

GROUP_UTILIZATION = (0.51, 0.60)
GROUP_ASPECT = (1.18, 1.22)
TOP_ASPECT = (3.2, 3.8)
TOP_BAND_DENSITY = 0.65
PARTITION_CHANNEL = 30.0
# The partitions' keep-out and four rows of port buffers above them
NORTH_STRIP = 10.0 + 4 * 3.78
SRAM_GAP = (150.0, 500.0)
MAX_CHAIN_LENGTH = 800
CAPTURE_DISTANCE = 40.0
STRAP_SPACING = 2.0
SCAN_PORTS = {"core": 10, "grp": 2, "ctl": 2}
SCAN_TWINS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
PLAIN_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self, level):
        self.level = level
        self.faults = []

    def check(self, ok, message):
        if ok:
            print(f"{self.level}: ok    {message}")
        else:
            print(f"{self.level}: FAIL  {message}")
            self.faults.append(message)


def settings(*files):
    """Plain 'export NAME = value' lines of make files."""
    values = {}
    for path in files:
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def limits(name):
    with open(ROOT / "signoff" / f"{name}.limits.toml", "rb") as file:
        return tomllib.load(file)


def database(build, name, stage):
    if stage == "placed":
        return build / name / "placed.odb"
    return build / name / "orfs" / "results" / "ihp-sg13g2" / name / "base" / "3_3_place_gp.odb"


class Level:
    def __init__(self, name, build, stage):
        self.name = name
        self.stage = stage
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(database(build, name, stage)))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.flow = settings(ROOT / "flow" / "common.mk", ROOT / "flow" / name / "config.mk",
                             build / name / "floorplan" / "floorplan.mk")
        die = self.block.getDieArea()
        self.width = die.dx() / self.dbu
        self.height = die.dy() / self.dbu
        self.core = self.box(self.block.getCoreArea())

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return tuple(self.um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def macros(self, pattern):
        found = [inst for inst in self.block.getInsts()
                 if inst.getMaster().isBlock() and re.search(pattern, inst.getMaster().getName())]
        return sorted(found, key=lambda inst: inst.getBBox().xMin())

    def pins(self):
        """Signal pins with their box."""
        places = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            bpins = bterm.getBPins()
            places[bterm.getName()] = self.box(bpins[0].getBBox()) if bpins else None
        return places

    def side(self, box):
        x0, y0, x1, y1 = box
        if y1 >= self.height - 0.01:
            return "north"
        if y0 <= 0.01:
            return "south"
        if x0 <= 0.01:
            return "west"
        if x1 >= self.width - 0.01:
            return "east"
        return "inside"

    def cells(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isCore()]


def check_pin_sides(level, report, rules):
    """Each rule is a pattern, a side and an optional x range."""
    pins = level.pins()
    for port, box in pins.items():
        if box is None:
            report.check(False, f"pin {port} is not placed")
            continue
        for pattern, side, span in rules:
            if re.fullmatch(pattern, port):
                x = (box[0] + box[2]) / 2
                inside = span is None or span[0] <= x <= span[1]
                if level.side(box) != side or not inside:
                    where = f" between {span[0]:.0f} and {span[1]:.0f} um" if span else ""
                    report.check(False, f"pin {port} at x {x:.1f} on the {level.side(box)} edge, "
                                        f"expected on the {side} edge{where}")
                break
        else:
            report.check(False, f"pin {port} has no rule")
    report.check(True, f"{len(pins)} signal pins checked for their edges")


def check_keepouts(level, report):
    keepout = float(level.flow.get("MACRO_KEEPOUT", "0"))
    report.check(keepout > 0, f"macro keep-out of {keepout} um set by the floorplan")
    if level.stage != "placed":
        print(f"{level.name}: note  cells are not legalized before detailed placement, so keep-outs are not judged")
        return
    zones = []
    for inst in level.block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = level.box(inst.getBBox())
            zones.append((inst.getName(), x0 - keepout, y0 - keepout, x1 + keepout, y1 + keepout))
    intruders = 0
    for inst in level.cells():
        x0, y0, x1, y1 = level.box(inst.getBBox())
        for name, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - 0.001 and zx0 + 0.001 < x1 and y0 < zy1 - 0.001 and zy0 + 0.001 < y1:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside a macro keep-out")


def check_captures(level, report):
    """Every register on an SRAM's data pins sits at the pin edge."""
    far = []
    count = 0
    for macro in level.block.getInsts():
        if not macro.getMaster().getName().startswith("RM_IHPSG13_"):
            continue
        x0, y0, x1, y1 = level.box(macro.getBBox())
        edge = y0 if macro.getOrient() == "R0" else y1
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            for load in net.getITerms():
                if load.getMTerm().getName() != "D" or not load.getInst().getMaster().isCore():
                    continue
                count += 1
                fx0, fy0, fx1, fy1 = level.box(load.getInst().getBBox())
                distance = max(edge - fy1, fy0 - edge, 0.0)
                if distance > CAPTURE_DISTANCE or fx1 < x0 - CAPTURE_DISTANCE or fx0 > x1 + CAPTURE_DISTANCE:
                    far.append(load.getInst().getName())
    report.check(not far, f"{count - len(far)} of {count} SRAM capture registers within "
                          f"{CAPTURE_DISTANCE:.0f} um of their macro's pin edge")
    for name in far[:5]:
        print(f"    {name}")


def check_partition_straps(level, report):
    """The top's TopMetal1 straps cross the partitions beside their supply pins."""
    pins = []
    for inst in level.block.getInsts():
        if inst.getMaster().getName() != "dsmac_group":
            continue
        x, y = inst.getLocation()
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() == "TopMetal1":
                        pins.append((iterm.getNet().getName(), tuple(level.um(value) for value in (
                            box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))))
    closest = None
    for net in level.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                    continue
                x0, y0, x1, y1 = level.box(box)
                for pin_net, (px0, py0, px1, py1) in pins:
                    if pin_net == net.getName() or y1 <= py0 or py1 <= y0:
                        continue
                    gap = max(px0 - x1, x0 - px1)
                    closest = gap if closest is None else min(closest, gap)
    report.check(closest is None or closest >= STRAP_SPACING,
                 f"top TopMetal1 straps at least {STRAP_SPACING} um from partition supply pins of the "
                 f"other net (closest {closest if closest is None else round(closest, 2)} um)")


def check_layers(level, report, limit):
    routing = limit["routing"]
    top = level.flow.get("MAX_ROUTING_LAYER")
    report.check(top == routing["top_layer"],
                 f"MAX_ROUTING_LAYER {top}, specification's top signal layer {routing['top_layer']}")
    highest = LAYERS.index(routing["top_layer"])
    too_high = [name for name, box in level.pins().items() if box is not None and any(
        LAYERS.index(shape.getTechLayer().getName()) > highest
        for bpin in level.block.findBTerm(name).getBPins() for shape in bpin.getBoxes())]
    report.check(not too_high, f"signal pins above {routing['top_layer']}: {len(too_high)}")
    supply_layers = set()
    for net in level.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    supply_layers.update(shape.getTechLayer().getName() for shape in bpin.getBoxes())
    report.check(supply_layers == {routing["top_supply_layer"]},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, "
                 f"specification's supply layer {routing['top_supply_layer']}")


def check_scan(level, report):
    plain = []
    untagged = 0
    domains = {}
    for inst in level.block.getInsts():
        master = inst.getMaster().getName()
        if master in PLAIN_FLOPS:
            plain.append(inst.getName())
        elif master in SCAN_TWINS:
            tag = odb.dbStringProperty.find(inst, "scan_domain")
            if tag is None:
                untagged += 1
            else:
                domains[tag.getValue()] = domains.get(tag.getValue(), 0) + 1
    synchronizers = [name for name in plain if re.search(r"/(first_stage|second_stage)", name)]
    others = [name for name in plain if name not in synchronizers]
    report.check(not others, f"{len(others)} flops left without scan, apart from "
                             f"{len(synchronizers)} synchronizer stages")
    for name in others[:10]:
        print(f"    {name}")
    report.check(untagged == 0, f"{untagged} scan flops without a clock domain")
    report.check(bool(domains), "scan flops by domain: "
                 + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items())))
    for domain, count in sorted(domains.items()):
        length = -(-count // SCAN_PORTS[domain])
        report.check(length <= MAX_CHAIN_LENGTH,
                     f"{domain} chains of {length} flops on its {SCAN_PORTS[domain]} scan ports")

    scan_en = level.block.findBTerm("scan_en").getNet().getId()
    gates = [inst for inst in level.block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    loose = [inst.getName() for inst in gates if source_net(inst.findITerm("SCE").getNet()) != scan_en]
    report.check(not loose, f"{len(gates) - len(loose)} of {len(gates)} clock gates open on scan_en")

    # A chain of this level starts on a scan flop; scan inputs that feed a
    # partition belong to the partition's own chains.
    chains = [bterm for bterm in level.block.getBTerms()
              if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()) and trace_chain(bterm)[0] > 0]
    expected = sum(SCAN_PORTS[domain] for domain in domains)
    report.check(len(chains) == expected, f"{len(chains)} stitched chains, {expected} expected from the domains present")
    traced = 0
    for bterm in chains:
        length, end, chain_domains, port = trace_chain(bterm)
        traced += length
        report.check(length <= MAX_CHAIN_LENGTH, f"chain {bterm.getName()} holds {length} flops")
        report.check(not re.search(r"/first_stage", end), f"chain {bterm.getName()} ends on {end}")
        report.check(len(chain_domains) <= 1 or "lockup" in end,
                     f"chain {bterm.getName()} runs in {', '.join(sorted(chain_domains))}")
        report.check(port is not None, f"chain {bterm.getName()} reaches scan output {port}")
    report.check(traced == sum(domains.values()), f"{traced} of {sum(domains.values())} scan flops on the traced chains")


def source_net(net):
    """Id of the net that a string of buffers starts from."""
    for _ in range(32):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    return net.getId()


def is_buffer(inst):
    master = inst.getMaster().getName()
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def scan_pins(net):
    return [iterm for iterm in net.getITerms()
            if iterm.getMTerm().getName() == "SCD" or "lockup" in iterm.getInst().getName()]


def reaches_chain(net, depth=8):
    """Whether a string of buffers from this net ends on a scan pin or a scan output."""
    if scan_pins(net) or any(term.getName().startswith("scan_out") for term in net.getBTerms()):
        return True
    if depth == 0:
        return False
    return any(reaches_chain(iterm.getInst().findITerm("X").getNet(), depth - 1)
               for iterm in net.getITerms()
               if iterm.isInputSignal() and is_buffer(iterm.getInst())
               and iterm.getInst().findITerm("X").getNet() is not None)


def next_stage(net):
    """The scan pin that a chain net feeds, else the repair buffer that leads to one."""
    pins = scan_pins(net)
    if pins:
        return pins[0].getInst(), True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            output = inst.findITerm("X").getNet()
            if output is not None and reaches_chain(output):
                return inst, False
    return None, False


def trace_chain(bterm):
    """Follows SCD pins, through repair buffers, from a scan input to its scan output."""
    length = 0
    end = bterm.getName()
    domains = set()
    net = bterm.getNet()
    seen = set()
    port = None
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        outputs = [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
        if outputs and length:
            port = outputs[0]
            break
        inst, scan_pin = next_stage(net)
        if inst is None:
            break
        if scan_pin:
            length += 1 if inst.getMaster().getName() in SCAN_TWINS else 0
            end = inst.getName()
            tag = odb.dbStringProperty.find(inst, "scan_domain")
            if tag is not None:
                domains.add(tag.getValue())
        output = inst.findITerm("Q") or inst.findITerm("X")
        net = output.getNet() if output is not None else None
    return length, end, domains, port


def check_group(level, report):
    limit = limits("dsmac_group")
    aspect = level.width / level.height
    report.check(GROUP_ASPECT[0] <= aspect <= GROUP_ASPECT[1],
                 f"outline {level.width:.1f} x {level.height:.1f} um, aspect {aspect:.3f}")
    core = level.block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in level.block.getInsts() if not inst.getMaster().isFiller())
    utilization = used / core_area
    report.check(GROUP_UTILIZATION[0] <= utilization <= GROUP_UTILIZATION[1],
                 f"utilization {100 * utilization:.1f}% (cells and macros over the core)")

    (buffer,) = level.macros(r"_2P_512x32_")
    (key_store,) = level.macros(r"_1P_256x32_")
    cx0, cy0, cx1, cy1 = level.core
    bx0, by0, bx1, by1 = level.box(buffer.getBBox())
    report.check(buffer.getOrient() == "R0" and abs(by1 - cy1) < 0.01
                 and abs((bx0 + bx1) / 2 - (cx0 + cx1) / 2) < 1.0,
                 f"channel buffer {buffer.getOrient()} at ({bx0:.1f}, {by0:.1f}), "
                 f"flush north and centred, pins facing south")
    kx0, ky0, kx1, ky1 = level.box(key_store.getBBox())
    report.check(key_store.getOrient() == "MX" and abs(kx0 - cx0) < 0.01 and abs(ky0 - cy0) < 0.01,
                 f"key store {key_store.getOrient()} at ({kx0:.1f}, {ky0:.1f}), "
                 f"southwest corner, pins facing north")

    west = (0, bx0)
    east = (bx1, level.width)
    rules = [
        (r"demod_data\[([0-9]|1[0-5])\]", "north", west),
        (r"demod_data\[(1[6-9]|2[0-9]|3[01])\]", "north", east),
        (r"demod_(valid|sync|error)\[[01]\]", "north", west),
        (r"demod_(valid|sync|error)\[[23]\]", "north", east),
        (r"grp_(clk|rst_n)", "north", None),
        (r"(frm|cfg)_.*", "south", (kx1, level.width)),
        (r"core_(clk|rst_n)|scan_.*", "south", None),
    ]
    check_pin_sides(level, report, rules)
    check_keepouts(level, report)
    check_captures(level, report)
    check_layers(level, report, limit)
    check_scan(level, report)


def check_top(level, report):
    limit = limits("dsmac")
    aspect = level.width / level.height
    report.check(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                 f"outline {level.width:.1f} x {level.height:.1f} um, aspect {aspect:.2f}")

    partitions = level.macros(r"^dsmac_group$")
    boxes = [level.box(inst.getBBox()) for inst in partitions]
    report.check(len(partitions) == 4, f"{len(partitions)} partitions")
    report.check(all(inst.getOrient() == "R0" for inst in partitions)
                 and len({round(box[1], 2) for box in boxes}) == 1
                 and all(level.core[3] - box[3] <= NORTH_STRIP + 0.5 for box in boxes),
                 "partitions upright in one row along the north edge")
    channels = [later[0] - earlier[2] for earlier, later in zip(boxes, boxes[1:])]
    report.check(all(0 < channel <= PARTITION_CHANNEL for channel in channels),
                 "channels between partitions " + ", ".join(f"{channel:.1f}" for channel in channels) + " um")
    names = [inst.getName() for inst in partitions]
    report.check(names == sorted(names, key=lambda name: int(re.search(r"(\d+)", name).group(1))),
                 "partitions west to east in group order: " + " ".join(names))

    srams = level.macros(r"^RM_IHPSG13_")
    order = [re.search(r"_(\d+x\d+)_", inst.getMaster().getName()).group(1) for inst in srams]
    expected = ["512x64", "512x64", "512x16", "256x64", "512x64", "512x64"]
    report.check(order == expected, "SRAM row west to east: " + " ".join(order))
    report.check(all(inst.getOrient() == "MX" and abs(level.box(inst.getBBox())[1] - level.core[1]) < 0.01
                     for inst in srams),
                 "SRAMs flush with the south edge, mirrored so that pins face north")
    gap = (level.box(srams[3].getBBox())[0] - level.box(srams[2].getBBox())[2]) if len(srams) == 6 else 0
    report.check(SRAM_GAP[0] <= gap <= SRAM_GAP[1], f"gap in the SRAM row {gap:.1f} um")

    sram_top = max(level.box(inst.getBBox())[3] for inst in srams)
    band = (sram_top, min(box[1] for box in boxes))
    keepout = float(level.flow.get("MACRO_KEEPOUT", "0"))
    band_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / level.dbu**2
                     for inst in level.cells()
                     if band[0] <= level.um(inst.getBBox().yMin()) <= band[1])
    band_area = level.width * (band[1] - band[0] - 2 * keepout)
    report.check(band_cells / band_area <= TOP_BAND_DENSITY,
                 f"logic band {band[1] - band[0]:.1f} um tall holds its cells at "
                 f"{100 * band_cells / band_area:.1f}%")

    gap_span = (level.box(srams[2].getBBox())[2], level.box(srams[3].getBBox())[0])
    rules = [(r"(m_axis|s_axil)_.*|ctl_phase|scan_(in|out)\[\d+\]", "south", gap_span),
             (r"core_(clk|rst_n)|scan_(clk|mode|en)", "west", None)]
    for index, box in enumerate(boxes):
        rules.append((rf"(grp|demod){index}_.*", "north", (box[0], box[2])))
    check_pin_sides(level, report, rules)

    pins = level.pins()
    for name, box in pins.items():
        if box is not None and re.fullmatch(r"core_(clk|rst_n)|scan_(clk|mode|en)", name):
            report.check(band[0] <= box[1] <= band[1], f"pin {name} at the height of the logic band")
    partition_master = partitions[0].getMaster()
    misaligned = 0
    for mterm in partition_master.getMTerms():
        for index, inst in enumerate(partitions):
            port = re.sub(r"^(grp|demod)_", rf"\g<1>{index}_", mterm.getName())
            if port == mterm.getName() or pins.get(port) is None:
                continue
            geometry = mterm.getMPins()[0].getGeometry()[0]
            inner = level.um(inst.getBBox().xMin() + (geometry.xMin() + geometry.xMax()) / 2)
            outer = (pins[port][0] + pins[port][2]) / 2
            misaligned += abs(inner - outer) > 0.5
    report.check(misaligned == 0, f"{misaligned} north pins off the partition pin that they feed")
    check_partition_straps(level, report)
    check_keepouts(level, report)
    check_captures(level, report)
    check_layers(level, report, limit)
    check_scan(level, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--levels", nargs="+", default=["dsmac_group", "dsmac"])
    parser.add_argument("--stage", choices=["placed", "gpl"], default="placed")
    args = parser.parse_args()

    build = Path(args.build)
    faults = 0
    for name in args.levels:
        report = Report(name)
        path = database(build, name, args.stage)
        if not path.exists():
            report.check(False, f"no database at {path}")
        else:
            level = Level(name, build, args.stage)
            (check_group if name == "dsmac_group" else check_top)(level, report)
        faults += len(report.faults)
    if faults:
        sys.exit(f"check_floorplan: {faults} faults")
    print("check_floorplan: all targets met")


main()
