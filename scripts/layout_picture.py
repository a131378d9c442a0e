#!/usr/bin/env python3
"""Layout picture for the README: python3 layout_picture.py GDS PNG [LEFT BOTTOM RIGHT TOP [MARKS]]

A region is given in um. MARKS is a text file of boxes to outline, one 'LEFT BOTTOM RIGHT TOP' in um a line."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Check the arguments and the kit
if len(sys.argv) not in (3, 7, 8):
    sys.exit("usage: layout_picture.py GDS PNG [LEFT BOTTOM RIGHT TOP [MARKS]]")
gds, png = sys.argv[1], sys.argv[2]
region = [float(value) for value in sys.argv[3:7]]
marks = sys.argv[7] if len(sys.argv) == 8 else None
if marks and not os.path.isfile(marks):
    sys.exit(f"layout_picture: missing marks {marks}")
if not os.path.isfile(gds):
    sys.exit(f"layout_picture: missing layout {gds}")
layers = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(layers):
    sys.exit(f"layout_picture: missing layer properties {layers}")

# Load the layout with the kit's colours
print(f"layout_picture: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
if region:
    view.zoom_box(db.DBox(*region))
else:
    view.zoom_fit()

# Hide fill, labels and the top metals, which cover the cells and wires
for layer in view.each_layer():
    name = layer.name.lower()
    if name.startswith("topmetal") or any(word in name for word in ("filler", "nofill", "text", "label")):
        layer.visible = False

# Outline the marked cells
kept = []
if marks:
    for line in open(marks):
        if line.strip():
            marker = lay.Marker(view)
            marker.set(db.DBox(*[float(value) for value in line.split()]))
            marker.color = 0xFF0000
            marker.line_width = 2
            marker.dither_pattern = 1
            kept.append(marker)
    print(f"layout_picture: {len(kept)} cells outlined")

# Write a small picture
view.set_config("background-color", "#ffffff")
view.save_image(png, 900, 650)
print(f"layout_picture: wrote {png}")
