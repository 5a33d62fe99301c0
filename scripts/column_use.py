"""Routing capacity and use per layer in a window of a routed level."""
import argparse
import bisect
import os
import struct
import sys
import zlib

import odb


def fail(message):
    print(f"column_use: ERROR {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed database whose wires are measured")
parser.add_argument("--grid-db", help="database whose global-route grid is read (default: --db)")
parser.add_argument("--x", nargs=2, type=float, required=True, metavar=("LEFT", "RIGHT"), help="um")
parser.add_argument("--y", nargs=2, type=float, metavar=("BOTTOM", "TOP"), help="um (default: die height)")
parser.add_argument("--picture", help="PNG heat map of the grid's use per layer in the window")
parser.add_argument("--scale", type=int, default=6, help="picture pixels per gcell")
parser.add_argument("--lines", nargs="+", default=[], metavar="LAYER", help="print every cut line of these layers")
parser.add_argument("--mark", nargs=2, type=float, metavar=("LEFT", "RIGHT"), help="um, drawn as lines in the picture")
args = parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")

    # odb aborts the whole process on a damaged file, so a child reads it first
    child = os.fork()
    if child == 0:
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    if os.WIFSIGNALED(status):
        fail(f"cannot read {path} (the reader stopped on signal {os.WTERMSIG(status)})")
    if os.WEXITSTATUS(status) != 0:
        fail(f"cannot read {path} (the reader exited with {os.WEXITSTATUS(status)})")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return database, chip.getBlock()


database, block = load(args.db)
tech = database.getTech()
unit = block.getDefUnits()
die = block.getDieArea()

# Window
left, right = (round(value * unit) for value in args.x)
if args.y:
    bottom, top = (round(value * unit) for value in args.y)
else:
    bottom, top = die.yMin(), die.yMax()
if left >= right or bottom >= top:
    fail(f"empty window x {args.x} y {args.y}")
if left < die.xMin() or right > die.xMax() or bottom < die.yMin() or top > die.yMax():
    fail(
        f"window x {left / unit:.2f} to {right / unit:.2f}, y {bottom / unit:.2f} to {top / unit:.2f} um "
        f"lies outside the die (x {die.xMin() / unit:.2f} to {die.xMax() / unit:.2f}, "
        f"y {die.yMin() / unit:.2f} to {die.yMax() / unit:.2f} um)"
    )

layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}


def tracks_of(layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return []
    positions = grid.getGridY() if horizontal[layer.getName()] else grid.getGridX()
    low, high = (bottom, top) if horizontal[layer.getName()] else (left, right)
    return sorted(position for position in set(positions) if low <= position <= high)


tracks = {layer.getName(): tracks_of(layer) for layer in layers}

# Gcell columns and rows, where the cut lines lie
grid = block.getGCellGrid()
if grid is not None and len(grid.getGridX()) > 1:
    column_edges = list(grid.getGridX()) + [die.xMax()]
    row_edges = list(grid.getGridY()) + [die.yMax()]
else:
    step = round(7.2 * unit)
    column_edges = list(range(die.xMin(), die.xMax(), step)) + [die.xMax()]
    row_edges = list(range(die.yMin(), die.yMax(), step)) + [die.yMax()]
column_cuts = [(a, b) for a, b in zip(column_edges, column_edges[1:]) if left <= (a + b) // 2 <= right]
row_cuts = [(a, b) for a, b in zip(row_edges, row_edges[1:]) if bottom <= (a + b) // 2 <= top]

# Blockages: macro and partition obstructions and pins, supply wires and vias
blockages = {layer.getName(): [] for layer in layers}


def add_blockage(layer, x_low, y_low, x_high, y_high):
    if layer is None or layer.getName() not in blockages:
        return
    if x_high < left or x_low > right or y_high < bottom or y_low > top:
        return
    blockages[layer.getName()].append((x_low, y_low, x_high, y_high))


for instance in block.getInsts():
    master = instance.getMaster()
    if not master.isBlock():
        continue
    box = instance.getBBox()
    if box.xMax() < left or box.xMin() > right or box.yMax() < bottom or box.yMin() > top:
        continue
    transform = instance.getTransform()
    shapes = list(master.getObstructions())
    for terminal in master.getMTerms():
        for pin in terminal.getMPins():
            shapes.extend(pin.getGeometry())
    for shape in shapes:
        corners = []
        for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())):
            point = odb.Point(x, y)
            transform.apply(point)
            corners.append((point.x(), point.y()))
        (x_a, y_a), (x_b, y_b) = corners
        add_blockage(shape.getTechLayer(), min(x_a, x_b), min(y_a, y_b), max(x_a, x_b), max(y_a, y_b))

for net in block.getNets():
    if not net.isSpecial():
        continue
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if not box.isVia():
                add_blockage(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for part in via.getBoxes():
                add_blockage(part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    add_blockage(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


# A track counts as blocked where a shape comes closer than half a wire and one spacing
blocked_spans = {}
for layer in layers:
    name = layer.getName()
    positions = tracks[name]
    reach = layer.getWidth() // 2 + layer.getSpacing()
    spans = [[] for _ in positions]
    for x_low, y_low, x_high, y_high in blockages[name]:
        if horizontal[name]:
            across, along = (y_low - reach, y_high + reach), (max(x_low, left), min(x_high, right))
        else:
            across, along = (x_low - reach, x_high + reach), (max(y_low, bottom), min(y_high, top))
        first = bisect.bisect_right(positions, across[0])
        last = bisect.bisect_left(positions, across[1])
        for index in range(first, last):
            spans[index].append(along)
    blocked_spans[name] = [merged(track_spans) for track_spans in spans]

# Signal wires, as centre lines clipped to the window
wire_length = {layer.getName(): 0 for layer in layers}
segments = {layer.getName(): [] for layer in layers}
routed = sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is not None)
if routed == 0:
    fail(f"{args.db} holds no routed signal wire")
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    path_iterator.begin(net.getWire())
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            name = shape.getTechLayer().getName()
            if name not in segments:
                continue
            x_low, y_low, x_high, y_high = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if x_high < left or x_low > right or y_high < bottom or y_low > top:
                continue
            # Wire ends extend half a width past their points
            if x_high - x_low >= y_high - y_low:
                half = (y_high - y_low) // 2
                centre = (y_low + y_high) // 2
                if bottom <= centre <= top:
                    wire_length[name] += max(0, min(x_high - half, right) - max(x_low + half, left))
                    segments[name].append(("H", centre, x_low, x_high))
            else:
                half = (x_high - x_low) // 2
                centre = (x_low + x_high) // 2
                if left <= centre <= right:
                    wire_length[name] += max(0, min(y_high - half, top) - max(y_low + half, bottom))
                    segments[name].append(("V", centre, y_low, y_high))


def nearest(positions, value):
    index = bisect.bisect_left(positions, value)
    if index == len(positions):
        return index - 1
    if index > 0 and value - positions[index - 1] < positions[index] - value:
        return index - 1
    return index


# Occupied tracks on the centre line of each gcell column (or row) across the layer's direction
def worst_cut(name):
    positions = tracks[name]
    direction = "H" if horizontal[name] else "V"
    lying = [(centre, low, high) for kind, centre, low, high in segments[name] if kind == direction]
    worst = None
    touching = 0
    for start, end in column_cuts if direction == "H" else row_cuts:
        cut = (start + end) // 2
        signal = {nearest(positions, centre) for centre, low, high in lying if low <= cut <= high}
        entering = sum(1 for centre, low, high in lying if low < end and high > start)
        touching = max(touching, entering)
        blocked = {
            index for index, spans in enumerate(blocked_spans[name]) if any(low <= cut <= high for low, high in spans)
        }
        free = len(positions) - len(signal | blocked)
        if name in args.lines:
            line_report.append(
                f"{name:<10} {direction} {start / unit:9.2f} {end / unit:9.2f} {len(positions):>6} {len(signal):>6} "
                f"{len(blocked - signal):>7} {free:>5} {entering:>8}"
            )
        if worst is None or free < worst["free"]:
            worst = {"cut": cut, "signal": len(signal), "blocked": len(blocked - signal), "free": free}
    if worst:
        worst["touching"] = touching
    return worst


line_report = []
wires_table = []
for layer in layers:
    name = layer.getName()
    span = (right - left) if horizontal[name] else (top - bottom)
    capacity = len(tracks[name]) * span
    blocked = sum(high - low for spans in blocked_spans[name] for low, high in spans)
    open_length = capacity - blocked
    cut = worst_cut(name) if tracks[name] else None
    wires_table.append((name, capacity, blocked, wire_length[name], open_length, cut))

# Global-route grid
grid_database, grid_block = (database, block) if not args.grid_db else load(args.grid_db)
grid_tech = grid_database.getTech()
route_grid = grid_block.getGCellGrid()
if route_grid is None or len(route_grid.getGridX()) < 2:
    fail(f"{args.grid_db or args.db} holds no global-route grid")
grid_columns = list(route_grid.getGridX()) + [grid_block.getDieArea().xMax()]
grid_rows = list(route_grid.getGridY()) + [grid_block.getDieArea().yMax()]
columns = [i for i in range(len(grid_columns) - 1) if left <= (grid_columns[i] + grid_columns[i + 1]) // 2 <= right]
rows = [j for j in range(len(grid_rows) - 1) if bottom <= (grid_rows[j] + grid_rows[j + 1]) // 2 <= top]
if not columns or not rows:
    fail("the window holds no gcell centre")

grid_table = []
grid_lines = []
cells = {}
for layer in layers:
    name = layer.getName()
    grid_layer = grid_tech.findLayer(name)
    capacity = usage = 0
    worst = None
    lines = {}
    for i in columns:
        for j in rows:
            cell_capacity = int(route_grid.getCapacity(grid_layer, i, j))
            cell_usage = int(route_grid.getUsage(grid_layer, i, j))
            cells[(name, i, j)] = (cell_capacity, cell_usage)
            capacity += cell_capacity
            usage += cell_usage
            line = i if horizontal[name] else j
            line_capacity, line_usage = lines.get(line, (0, 0))
            lines[line] = (line_capacity + cell_capacity, line_usage + cell_usage)
            if cell_capacity and (worst is None or cell_usage - cell_capacity > worst[0]):
                worst = (cell_usage - cell_capacity, i, j)
    if capacity == 0:
        grid_table.append((name, 0, 0, None, None, None))
        continue
    full = sum(1 for (other, i, j), (c, u) in cells.items() if other == name and c and u >= c)
    narrowest = min(lines.items(), key=lambda item: item[1][0] - item[1][1])
    if name in args.lines:
        for line, (line_capacity, line_usage) in sorted(lines.items()):
            start, end = (grid_columns if horizontal[name] else grid_rows)[line : line + 2]
            grid_lines.append(
                f"{name:<10} {'H' if horizontal[name] else 'V'} {start / unit:9.2f} {end / unit:9.2f} "
                f"{line_capacity:>6} {line_usage:>5} {line_capacity - line_usage:>5}"
            )
    grid_table.append((name, capacity, usage, worst, full, narrowest))
total_overflow = sum(max(0, u - c) for (c, u) in cells.values() if c)

# Report
mm = unit * 1000
print(f"design {block.getName()}, wires from {args.db}")
print(f"window x {left / unit:.2f} to {right / unit:.2f} um, y {bottom / unit:.2f} to {top / unit:.2f} um")
print()
print("Routed wires in the window (mm of track; blocked lies under an obstruction, pin or supply shape)")
print(
    f"{'layer':<10} {'dir':<3} {'tracks':>6} {'capacity':>9} {'blocked':>8} {'open':>8} {'wire':>8} "
    f"{'% cap':>6} {'% open':>6}"
)
for name, capacity, blocked, length, open_length, cut in wires_table:
    share = f"{100 * length / capacity:6.1f}" if capacity else f"{'-':>6}"
    open_share = f"{100 * length / open_length:6.1f}" if open_length > 0 else f"{'-':>6}"
    print(
        f"{name:<10} {'H' if horizontal[name] else 'V':<3} {len(tracks[name]):>6} {capacity / mm:9.2f} "
        f"{blocked / mm:8.2f} {open_length / mm:8.2f} {length / mm:8.2f} {share} {open_share}"
    )
print()
print("Fullest cut line (centre of a gcell column for H layers, of a gcell row for V layers)")
print(
    f"{'layer':<10} {'cut at um':>12} {'tracks':>6} {'signal':>6} {'blocked':>7} {'free':>5} {'% full':>6} "
    f"{'most entering':>13}"
)
for name, capacity, blocked, length, open_length, cut in wires_table:
    if not cut:
        print(f"{name:<10} {'-':>12}")
        continue
    count = len(tracks[name])
    print(
        f"{name:<10} {'x' if horizontal[name] else 'y'} {cut['cut'] / unit:10.2f} {count:>6} {cut['signal']:>6} "
        f"{cut['blocked']:>7} {cut['free']:>5} {100 * (count - cut['free']) / count:6.1f} {cut['touching']:>13}"
    )
if line_report:
    print()
    print("Every cut line of the chosen layers (entering counts the wires that enter the gcell line)")
    print(
        f"{'layer':<10} {'dir':<1} {'from um':>9} {'to um':>9} {'tracks':>6} {'signal':>6} {'blocked':>7} "
        f"{'free':>5} {'entering':>8}"
    )
    print("\n".join(line_report))
print()
print(f"Global-route grid from {args.grid_db or args.db}, {len(columns)} x {len(rows)} gcells")
print("(use counts the router's wires and the tracks that it reserves or finds blocked)")
print(
    f"{'layer':<10} {'capacity':>9} {'use':>9} {'%':>6} {'full':>5} {'overflow':>8} {'at x, y um':>16}   "
    f"{'narrowest line at um':>22} {'tracks':>6} {'use':>5} {'free':>5}"
)
for name, capacity, usage, worst, full, narrowest in grid_table:
    if capacity == 0:
        print(f"{name:<10} {'-':>9} {'-':>9} {'-':>6} {'-':>5} {'-':>8}")
        continue
    overflow, i, j = worst
    at = f"{grid_columns[i] / unit:.1f}, {grid_rows[j] / unit:.1f}" if overflow > 0 else "-"
    line_index, (line_capacity, line_usage) = narrowest
    line_at = grid_columns[line_index] if horizontal[name] else grid_rows[line_index]
    print(
        f"{name:<10} {capacity:>9} {usage:>9} {100 * usage / capacity:6.1f} {full:>5} {max(0, overflow):>8} "
        f"{at:>16}   {'x' if horizontal[name] else 'y':>12} {line_at / unit:9.1f} {line_capacity:>6} "
        f"{line_usage:>5} {line_capacity - line_usage:>5}"
    )
print(f"total gcell overflow in the window: {total_overflow}")
if grid_lines:
    print()
    print("Every gcell line of the chosen layers in the grid")
    print(f"{'layer':<10} {'dir':<1} {'from um':>9} {'to um':>9} {'tracks':>6} {'use':>5} {'free':>5}")
    print("\n".join(grid_lines))


# Share of a gcell's tracks that lie under blockages at its centre
def obstructed(name, i, j):
    positions = tracks[name]
    if not positions:
        return 0.0
    x_low, x_high = grid_columns[i], grid_columns[i + 1]
    y_low, y_high = grid_rows[j], grid_rows[j + 1]
    if horizontal[name]:
        across, along = (y_low, y_high), (x_low + x_high) // 2
    else:
        across, along = (x_low, x_high), (y_low + y_high) // 2
    first = bisect.bisect_left(positions, across[0])
    last = bisect.bisect_left(positions, across[1])
    if first == last:
        return 0.0
    covered = sum(
        1 for index in range(first, last) if any(low <= along <= high for low, high in blocked_spans[name][index])
    )
    return covered / (last - first)


# Heat map, one panel per layer with grid capacity, stacked from the lowest layer down, north up
if args.picture:
    scale = max(1, args.scale)
    shown = [row[0] for row in grid_table if row[1]]
    gap = 2 * scale
    legend = 4 * scale
    panel_height = len(rows) * scale
    width = len(columns) * scale + 2 * gap
    height = len(shown) * (panel_height + gap) + 2 * gap + legend

    def colour(ratio):
        if ratio is None:
            return (170, 170, 170)
        if ratio > 1.0:
            return (0, 0, 0)
        stops = [(0.0, (255, 255, 255)), (0.5, (255, 230, 90)), (0.85, (245, 140, 40)), (1.0, (190, 20, 20))]
        for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
            if ratio <= high:
                part = (ratio - low) / (high - low)
                return tuple(round(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
        return stops[-1][1]

    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for panel, name in enumerate(shown):
        panel_top = gap + panel * (panel_height + gap)
        for column_index, i in enumerate(columns):
            for row_index, j in enumerate(rows):
                cell_capacity, cell_usage = cells[(name, i, j)]
                # Grey where obstructions hold the tracks, so that a macro does not read as congestion
                if not cell_capacity or obstructed(name, i, j) >= 0.9:
                    fill = colour(None)
                else:
                    fill = colour(cell_usage / cell_capacity)
                y0 = panel_top + (len(rows) - 1 - row_index) * scale
                x0 = gap + column_index * scale
                for y in range(y0, y0 + scale):
                    pixels[y][x0 : x0 + scale] = [fill] * scale
        if args.mark:
            for position in args.mark:
                offset = (position * unit - grid_columns[columns[0]]) / (grid_columns[1] - grid_columns[0])
                x = gap + round(offset * scale)
                if gap <= x < width - gap:
                    for y in range(panel_top, panel_top + panel_height):
                        pixels[y][x] = (30, 60, 200)

    # Colour key from 0 to 100% use, then black for overflow
    key_top = height - gap - legend
    key_width = width - 2 * gap
    for x in range(key_width):
        ratio = x / (key_width - 1) * 1.1
        fill = colour(ratio if ratio <= 1.0 else 1.01)
        for y in range(key_top, key_top + legend):
            pixels[y][gap + x] = fill

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
    text = b"Software\0generated by scripts/column_use.py"
    with open(args.picture, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", text))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))
    print(f"picture {args.picture}: panels {', '.join(shown)} from top, {width} x {height} px")
