"""Renders a small picture of a GDS for the README and the run records, with the layers under M2 and
the supply mesh above M5 hidden, so that macros and signal wires stay visible."""
import argparse
import os
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--layers", default="20,30,40,50", help="GDS layer numbers shown (M2 to M5 by default)")
args = parser.parse_args()

properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
for path in (args.gds, properties):
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: no {path}")

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(properties)
view.max_hier()
# One plain colour for each metal, so that dense areas do not blur into white.
colours = [0x4060ff, 0x40c040, 0xffa030, 0xff4040, 0xc060ff]
shown_layers = [int(number) for number in args.layers.split(",")]
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    visible = node.source_layer in shown_layers and node.source_datatype == 0
    node.visible = visible
    if visible:
        colour = colours[shown_layers.index(node.source_layer) % len(colours)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        shown += 1
    view.set_layer_properties(layer, node)
    layer.next()
if not shown:
    sys.exit("layout_picture: no layer to show")
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png}, {args.width} x {height} pixels, {shown} layers")
