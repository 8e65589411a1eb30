#!/usr/bin/env python3
# Routed layout picture from a GDS
import argparse

import klayout.lay as lay

# Routing layers of the kit's GDS, with their colours
METALS = [("M1", 19, 0x9090a0), ("M2", 20, 0x3050d0), ("M3", 30, 0xd03030), ("M4", 40, 0x20a040),
          ("M5", 50, 0xd0a020), ("M6", 60, 0x9030c0), ("M7", 70, 0x20b0b0)]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--layers", default="M2,M3,M4,M5,M6")
parser.add_argument("--window", help="x0,y0,x1,y1 in um; the whole outline by default")
args = parser.parse_args()

# Load the layout with every cell level shown
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, False)
view.max_hier()
view.clear_layers()

# Show the chosen metals only, lower layers first
shown = args.layers.split(",")
for name, number, colour in METALS:
    if name not in shown:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

# Keep the outline's aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
if args.window:
    box = box.__class__(*[float(value) for value in args.window.split(",")])
height = max(1, int(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png_file, args.width, height)
print(f"render_gds: {args.png_file}, {args.width} x {height} pixels, layers {', '.join(shown)}")
