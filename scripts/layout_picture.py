#!/usr/bin/env python3
"""Layout picture for the README: python3 layout_picture.py GDS PNG"""

import os
import sys

import klayout.lay as lay

# Check the arguments and the kit
if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")
gds, png = sys.argv[1], sys.argv[2]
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
view.zoom_fit()

# Hide fill, labels and the top metals, which cover the cells and wires
for layer in view.each_layer():
    name = layer.name.lower()
    if name.startswith("topmetal") or any(word in name for word in ("filler", "nofill", "text", "label")):
        layer.visible = False

# Write a small picture
view.set_config("background-color", "#ffffff")
view.save_image(png, 900, 650)
print(f"layout_picture: wrote {png}")
