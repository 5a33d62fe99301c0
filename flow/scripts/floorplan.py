"""Floorplan of the partition or the top, written as Tcl from the synthesized database."""
import argparse
import math
import re
import sys
from pathlib import Path

import odb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
KEEPOUT = 10.0
PIN_LAYER_VERTICAL = "Metal4"
PIN_LAYER_HORIZONTAL = "Metal3"
PIN_SIZE_VERTICAL = (0.30, 1.00)
PIN_SIZE_HORIZONTAL = (1.00, 0.30)
CORE_MARGIN = (10 * SITE_WIDTH, ROW_HEIGHT)

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Partition targets
GROUP_UTILIZATION = 0.52
GROUP_ASPECT = 1.2

# Top targets
TOP_ASPECT = 3.5
TOP_BAND_DENSITY = 0.60
PARTITION_CHANNEL = 30.0
SRAM_CHANNEL = 40.0
SRAM_GAP = 200.0
GAP_PIN_PITCH = 1.44
# Between the north edge and the partitions: the keep-out and four rows, which
# take a buffer for each port that runs to a partition pin. Sign-off wants a
# buffer or pad at every port; with the keep-out alone (fourth pass) no row
# stood there, and buffers placed by an ECO were legalized up to 1,327 um away.
NORTH_STRIP = KEEPOUT + 4 * ROW_HEIGHT


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def master_area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu**2

    def master_size(self, master):
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def find_master(self, name):
        return self.db.findMaster(name)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def macros_of(self, pattern):
        found = [inst for inst in self.macros() if re.search(pattern, inst.getMaster().getName())]
        return sorted(found, key=lambda inst: natural_key(inst.getName()))

    def ports(self):
        return sorted((bterm.getName() for bterm in self.block.getBTerms()), key=natural_key)

    def measure(self):
        """Cell counts and areas, buffers apart and flops at their scan twin's area."""
        size = dict(cells=0, buffers=0, flops=0, cell_area=0.0, scan_area=0.0, macro_area=0.0)
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                size["macro_area"] += self.master_area(master)
                continue
            size["cells"] += 1
            name = master.getName()
            if name.startswith("sg13g2_buf_"):
                size["buffers"] += 1
                continue
            area = self.master_area(master)
            size["cell_area"] += area
            if name in SCAN_TWIN:
                size["flops"] += 1
                area = self.master_area(self.find_master(SCAN_TWIN[name]))
            size["scan_area"] += area
        return size


class Plan:
    """Collects Tcl for the floorplan stage and the make settings.

    Callers give places in core coordinates. The die adds a narrow margin on
    every side, so that no rail or SRAM strap reaches the edge, where the grid
    generator would turn it into a supply pin.
    """

    def __init__(self, core):
        self.core = core
        self.die = (core[0] + 2 * CORE_MARGIN[0], core[1] + 2 * CORE_MARGIN[1])
        self.tcl = []
        self.captures = []
        self.placed_ports = set()

    def macro(self, inst, x, y, orient, size=None):
        if size is not None:
            # First row beyond the keep-out at the pin edge: below for R0, above for MX
            height = size[1]
            if orient == "R0":
                first_row, step = math.floor((y - KEEPOUT) / ROW_HEIGHT) * ROW_HEIGHT - ROW_HEIGHT, -1
            else:
                first_row, step = snap_up(y + height + KEEPOUT, ROW_HEIGHT), 1
            self.captures.append(
                f"capture_rows {{{inst.getName()}}} {first_row + CORE_MARGIN[1]:.3f} {step}"
            )
        self.tcl.append(
            f"place_inst -name {{{inst.getName()}}} "
            f"-location {{{x + CORE_MARGIN[0]:.3f} {y + CORE_MARGIN[1]:.3f}}} "
            f"-orientation {orient} -status FIRM"
        )

    def pin(self, port, layer, edge, along):
        # Centred on a track, with half its length inside the edge
        width, height = self.die
        if edge in ("north", "south"):
            size = PIN_SIZE_VERTICAL
            x = snap(along + CORE_MARGIN[0], TRACK_X)
            y = height - size[1] / 2 if edge == "north" else size[1] / 2
        else:
            size = PIN_SIZE_HORIZONTAL
            y = snap(along + CORE_MARGIN[1], TRACK_Y)
            x = size[0] / 2 if edge == "west" else width - size[0] / 2
        self.tcl.append(
            f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size[0]} {size[1]}}}"
        )
        self.placed_ports.add(port)

    def pins_along(self, ports, edge, start, end, layers):
        """Spreads ports evenly from start to end along one edge."""
        pitch = (end - start) / len(ports)
        for index, port in enumerate(ports):
            self.pin(port, layers[index % len(layers)], edge, start + (index + 0.5) * pitch)
        return pitch

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        margin_x, margin_y = CORE_MARGIN
        settings = {
            "DIE_AREA": f"0 0 {self.die[0]:.2f} {self.die[1]:.2f}",
            "CORE_AREA": f"{margin_x} {margin_y} {margin_x + self.core[0]:.2f} {margin_y + self.core[1]:.2f}",
            "MACRO_KEEPOUT": f"{KEEPOUT}",
        }
        with open(folder / "floorplan.mk", "w") as file:
            file.write("# generated by flow/scripts/floorplan.py\n")
            for key, value in settings.items():
                file.write(f"export {key} = {value}\n")
        with open(folder / "floorplan.tcl", "w") as file:
            file.write("# generated by flow/scripts/floorplan.py\n")
            file.write("\n".join(self.tcl) + "\n")
        with open(folder / "captures.tcl", "w") as file:
            file.write("# generated by flow/scripts/floorplan.py\n")
            file.write("source $::env(FLOW_SCRIPTS)/capture_rows.tcl\n")
            file.write("\n".join(self.captures) + "\n")


def select(ports, *patterns):
    chosen = [port for port in ports if any(re.fullmatch(pattern, port) for pattern in patterns)]
    return sorted(chosen, key=natural_key)


def report_size(name, size, estimate):
    without = size["cells"] - size["buffers"]
    print(f"{name}: {size['cells']} cells, {size['buffers']} of them buffers, "
          f"{without} without buffers against an estimate of {estimate}")
    print(f"{name}: cell area {size['cell_area']:.0f} um2 without buffers, "
          f"{size['scan_area']:.0f} um2 with {size['flops']} scan flops, "
          f"macros {size['macro_area']:.0f} um2")


def plan_group(design):
    size = design.measure()
    report_size("dsmac_group", size, 18000)

    core_area = (size["scan_area"] + size["macro_area"]) / GROUP_UTILIZATION
    width = snap_up(math.sqrt(core_area * GROUP_ASPECT), 10 * SITE_WIDTH)
    height = snap_up(width / GROUP_ASPECT, ROW_HEIGHT)
    utilization = (size["scan_area"] + size["macro_area"]) / (width * height)
    print(f"dsmac_group: outline {width:.2f} x {height:.2f} um, "
          f"aspect {width / height:.3f}, utilization {100 * utilization:.1f}%")

    plan = Plan((width, height))
    ports = design.ports()

    # Channel buffer, flush with the north edge and centred, pins facing south
    (buffer,) = design.macros_of(r"_2P_512x32_")
    buffer_width, buffer_height = design.master_size(buffer.getMaster())
    buffer_x = snap((width - buffer_width) / 2, SITE_WIDTH)
    plan.macro(buffer, buffer_x, height - buffer_height, "R0", (buffer_width, buffer_height))

    # Key store, southwest corner, mirrored so that its pins face north
    (key_store,) = design.macros_of(r"_1P_256x32_")
    key_width, key_height = design.master_size(key_store.getMaster())
    plan.macro(key_store, 0.0, 0.0, "MX", (key_width, key_height))

    # North edge: channels 0 and 1 west of the buffer, 2 and 3 east of it
    def channel_ports(channel):
        bits = [f"demod_data[{8 * channel + bit}]" for bit in range(8)]
        flags = [f"demod_{flag}[{channel}]" for flag in ("valid", "sync", "error")]
        return [port for port in bits + flags if port in ports]

    west_end = buffer_x - KEEPOUT
    east_start = buffer_x + buffer_width + KEEPOUT
    west = channel_ports(0) + channel_ports(1) + select(ports, "grp_rst_n", "grp_clk")
    east = channel_ports(2) + channel_ports(3)
    pitch_north = min(plan.pins_along(west, "north", KEEPOUT, west_end, [PIN_LAYER_VERTICAL]),
                      plan.pins_along(east, "north", east_start, width - KEEPOUT, [PIN_LAYER_VERTICAL]))

    # South edge, east of the key store: configuration, clock and reset, frames, scan
    south = (select(ports, r"cfg_.*") + select(ports, "core_rst_n", "core_clk")
             + select(ports, r"frm_.*") + select(ports, r"scan_.*"))
    pitch_south = plan.pins_along(south, "south", key_width + KEEPOUT, width - KEEPOUT,
                                  [PIN_LAYER_VERTICAL])
    print(f"dsmac_group: pin pitch {pitch_north:.2f} um north, {pitch_south:.2f} um south")

    missing = [port for port in ports if port not in plan.placed_ports]
    if missing:
        sys.exit(f"dsmac_group: no edge for ports {' '.join(missing)}")
    return plan


def partition_pins(design, master):
    """Pin name, x centre and layer of the partition's north and south pins."""
    _, height = design.master_size(master)
    pins = {}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                x = (box.xMin() + box.xMax()) / 2 / design.dbu
                top = box.yMax() / design.dbu
                layer = box.getTechLayer().getName()
                side = "north" if abs(top - height) < 1.0 else "south" if box.yMin() == 0 else None
                if side and box.getTechLayer().getType() == "ROUTING":
                    pins[mterm.getName()] = (side, x, layer)
    return pins


def plan_top(design):
    size = design.measure()
    report_size("dsmac", size, 11000)

    partitions = design.macros_of(r"^dsmac_group$")
    partitions.sort(key=lambda inst: int(re.search(r"u_group(\d)", inst.getName()).group(1)))
    partition_width, partition_height = design.master_size(partitions[0].getMaster())
    banks = design.macros_of(r"_1P_512x64_")
    (window,) = design.macros_of(r"_1P_512x16_")
    (descriptors,) = design.macros_of(r"_1P_256x64_")
    west_row = banks[:2] + [window]
    east_row = [descriptors] + banks[2:]
    sram_height = max(design.master_size(inst.getMaster())[1] for inst in banks + [window, descriptors])

    def row_width(row):
        return sum(design.master_size(inst.getMaster())[0] for inst in row) + SRAM_CHANNEL * (len(row) - 1)

    # The gap takes the AXI and scan pins at three tracks a pin on each of two layers.
    ports = design.ports()
    south = (select(ports, r"s_axil_.*") + select(ports, "ctl_phase") + select(ports, r"m_axis_.*")
             + select(ports, r"scan_in.*", r"scan_out.*"))
    gap = max(SRAM_GAP, snap_up(len(south) * GAP_PIN_PITCH + 2 * KEEPOUT, 10 * SITE_WIDTH))

    partition_row = len(partitions) * partition_width + (len(partitions) - 1) * PARTITION_CHANNEL
    sram_row = row_width(west_row) + gap + row_width(east_row)
    width = snap_up(max(partition_row, sram_row) + 2 * KEEPOUT, 10 * SITE_WIDTH)

    # Band height from the outline, grown only if the cells would not fit
    def free_area(height):
        taken = KEEPOUT * width
        taken += len(partitions) * (partition_width + PARTITION_CHANNEL) * (partition_height + KEEPOUT)
        for inst in west_row + east_row:
            macro_width, macro_height = design.master_size(inst.getMaster())
            taken += (macro_width + SRAM_CHANNEL) * (macro_height + KEEPOUT)
        return width * height - taken

    height = snap_up(width / TOP_ASPECT, ROW_HEIGHT)
    density = size["scan_area"] / free_area(height)
    print(f"dsmac: at {TOP_ASPECT}:1 the logic band holds its cells at {100 * density:.1f}%")
    if density > TOP_BAND_DENSITY:
        needed = size["scan_area"] / TOP_BAND_DENSITY
        while free_area(height) < needed:
            height += ROW_HEIGHT
        print(f"dsmac: REDESIGN the band does not hold the logic at {100 * TOP_BAND_DENSITY:.0f}%, "
              f"height grown to {height:.2f} um (aspect {width / height:.2f})")
    band = height - NORTH_STRIP - partition_height - sram_height
    print(f"dsmac: outline {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, "
          f"band {band:.1f} um, local density {100 * size['scan_area'] / free_area(height):.1f}%")

    plan = Plan((width, height))

    # Partitions in a row under the north strip
    row_start = snap((width - partition_row) / 2, SITE_WIDTH)
    partition_y = height - NORTH_STRIP - partition_height
    partition_x = []
    for index, inst in enumerate(partitions):
        x = row_start + index * (partition_width + PARTITION_CHANNEL)
        partition_x.append(x)
        plan.macro(inst, x, partition_y, "R0")

    # SRAM row along the south edge, mirrored so that pins face north
    x = snap((width - sram_row) / 2, SITE_WIDTH)
    for inst in west_row:
        plan.macro(inst, x, 0.0, "MX", design.master_size(inst.getMaster()))
        x += design.master_size(inst.getMaster())[0] + SRAM_CHANNEL
    gap_start = x - SRAM_CHANNEL
    gap_end = gap_start + gap
    x = gap_end
    for inst in east_row:
        plan.macro(inst, x, 0.0, "MX", design.master_size(inst.getMaster()))
        x += design.master_size(inst.getMaster())[0] + SRAM_CHANNEL
    print(f"dsmac: SRAM row gap from {gap_start:.1f} to {gap_end:.1f} um")

    # North edge, each pin over the partition pin that it feeds
    pins = partition_pins(design, partitions[0].getMaster())
    for index, inst in enumerate(partitions):
        for name, (side, pin_x, layer) in pins.items():
            if side != "north":
                continue
            port = re.sub(r"^grp_", f"grp{index}_", name)
            port = re.sub(r"^demod_", f"demod{index}_", port)
            if port not in ports:
                sys.exit(f"dsmac: partition pin {name} has no top port {port}")
            plan.pin(port, layer, "north", partition_x[index] + pin_x)

    # West edge at the foot of the logic band
    west = select(ports, "core_clk", "core_rst_n", "scan_clk", "scan_mode", "scan_en")
    band_foot = sram_height + KEEPOUT
    plan.pins_along(west, "west", band_foot, band_foot + 5.0 * len(west), [PIN_LAYER_HORIZONTAL])

    # South edge in the SRAM row gap, alternating between two layers
    layers = ["Metal2", PIN_LAYER_VERTICAL]
    pitch = plan.pins_along(south, "south", gap_start + KEEPOUT, gap_end - KEEPOUT, layers)
    print(f"dsmac: {len(south)} pins in the gap at a pitch of {pitch:.2f} um on {' and '.join(layers)}")

    missing = [port for port in ports if port not in plan.placed_ports]
    if missing:
        sys.exit(f"dsmac: no edge for ports {' '.join(missing)}")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["group", "top"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.odb)
    plan = plan_group(design) if args.level == "group" else plan_top(design)
    plan.write(Path(args.out))


main()
