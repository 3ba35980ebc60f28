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
parser.add_argument("--box", help="x0,y0,x1,y1 in um: a window of the die instead of the whole top cell")
parser.add_argument("--diff", help="a second GDS: only the shapes in one of the two, not in both, are drawn")
parser.add_argument("--spares", help="the spare stage's report (name master cluster x y): each spare is drawn "
                    "as a square mark, white in the sequencer's cluster, yellow at the slip pin, cyan elsewhere")
parser.add_argument("--mark", type=float, default=3.0, help="the spare marks' side in um")
args = parser.parse_args()

properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
for path in (args.gds, properties):
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: no {path}")

gds = args.gds
if args.diff:
    # The shown layers of both files are flattened and compared (XOR), and the difference is drawn on
    # the same layer numbers, so that an ECO's changed cells and wires stand out.
    import tempfile
    import klayout.db as db
    if not os.path.isfile(args.diff):
        sys.exit(f"layout_picture: no {args.diff}")
    layouts = []
    for path in (args.gds, args.diff):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    result = db.Layout()
    result.dbu = layouts[0].dbu
    top = result.create_cell(layouts[0].top_cell().name)
    for number in (int(value) for value in args.layers.split(",")):
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, 0)
            if index is None:
                regions.append(db.Region())
            elif args.box:
                # Only the window is compared, which keeps a large die quick.
                x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
                window = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
                regions.append(db.Region(layout.top_cell().begin_shapes_rec_touching(index, window)) & db.Region(window))
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
        top.shapes(result.layer(number, 0)).insert(regions[0] ^ regions[1])
    # The die's outline keeps the picture's extent.
    top.shapes(result.layer(235, 0)).insert(layouts[0].top_cell().bbox())
    gds = os.path.join(tempfile.mkdtemp(), "diff.gds")
    result.write(gds)

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
mark_layers = {"seq": (236, 0xffffff), "slip": (237, 0xffff00), "site": (238, 0x00e0ff)}
if args.spares:
    import klayout.db as db
    if not os.path.isfile(args.spares):
        sys.exit(f"layout_picture: no {args.spares}")
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    count = 0
    for line in open(args.spares):
        fields = line.split()
        if not fields or not fields[0].startswith("spare_"):
            continue
        cluster = fields[2].rstrip("0123456789") if len(fields) >= 5 else ""
        if cluster not in mark_layers:
            sys.exit(f"layout_picture: unread spare line: {line.strip()}")
        x, y = float(fields[3]), float(fields[4])
        half = args.mark / 2
        index = layout.layer(mark_layers[cluster][0], 0)
        top.shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))
        count += 1
    if not count:
        sys.exit(f"layout_picture: no spare in {args.spares}")
    view.add_missing_layers()
# One plain colour for each metal, so that dense areas do not blur into white.
colours = [0x4060ff, 0x40c040, 0xffa030, 0xff4040, 0xc060ff]
shown_layers = [int(number) for number in args.layers.split(",")]
mark_colours = {number: colour for number, colour in mark_layers.values()} if args.spares else {}
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    visible = (node.source_layer in shown_layers or node.source_layer in mark_colours) and node.source_datatype == 0
    node.visible = visible
    if visible and node.source_layer in mark_colours:
        node.fill_color = mark_colours[node.source_layer]
        node.frame_color = mark_colours[node.source_layer]
        node.dither_pattern = 0
    elif visible:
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
if args.box:
    import klayout.db as db
    try:
        x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
    except ValueError:
        sys.exit(f"layout_picture: --box needs x0,y0,x1,y1, not {args.box}")
    window = db.DBox(x0, y0, x1, y1)
    if window.empty() or not box.overlaps(window):
        sys.exit(f"layout_picture: the box {args.box} is outside the die")
    box = window
height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png}, {args.width} x {height} pixels, {shown} layers")
