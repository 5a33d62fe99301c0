"""Layout picture of a placed level from its boxes."""
import argparse

import klayout.db as db
import klayout.lay as lay

# Kind, layer, fill colour, frame colour
STYLE = [
    ("die", 1, 0xFFFFFF, 0x202020),
    ("cell", 2, 0x7FA6D0, 0x7FA6D0),
    ("macro", 3, 0x5A5F6B, 0x2A2D33),
    ("pin", 4, 0xD02020, 0xD02020),
]

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, number, _, _ in STYLE}
pins = db.Region()
with open(args.boxes) as file:
    for line in file:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pin":
            # Pins are a micron long, so each is drawn as a 12 um mark to stay visible.
            pins.insert(box.enlarged(6000, 6000))
        else:
            top.shapes(layers[kind]).insert(box)
top.shapes(layers["pin"]).insert(pins)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, number, fill, frame in STYLE:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
die = top.bbox()
height = int(args.width * die.height() / die.width())
view.max_hier()
view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
view.save_image(args.out, args.width, height)
