#!/usr/bin/env python3
# Layout picture from the outline boxes of a placed database
import argparse

import klayout.db as db
import klayout.lay as lay

KINDS = ["die", "tile", "bank", "list", "cell", "pin", "pin_side"]
COLOURS = {"die": 0x000000, "tile": 0x3060c0, "bank": 0xc08020, "list": 0x20a020,
           "cell": 0x808080, "pin": 0xd02020, "pin_side": 0xd02020}

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png_file")
parser.add_argument("--size", type=int, default=900)
args = parser.parse_args()

# one layer a kind, in database units of 1 nm
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(db.LayerInfo(number, 0)) for number, kind in enumerate(KINDS, 1)}
with open(args.boxes) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1, orient = line.split()
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        # widen pins so that they show at this scale
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 600, y0 - 600, x1 + 600, y1 + 600
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
        # mark the pin edge of each bank: west in R0, east when mirrored
        if kind == "bank":
            edge = x0 if orient == "R0" else x1 - 1500
            top.shapes(layers["pin_side"]).insert(db.Box(edge, y0, edge + 1500, y1))

# draw filled outlines, solid for cells and pins
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, True)
view.max_hier()
for number, kind in enumerate(KINDS, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind]
    properties.dither_pattern = 1 if kind == "die" else (0 if kind in ("cell", "pin", "pin_side") else 2)
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(args.png_file, args.size, int(args.size * 0.8))
print(f"render_layout: {args.boxes} -> {args.png_file}")
