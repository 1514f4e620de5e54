"""Draws the finished GDS into a PNG with the kit's layer colours.

klayout -b -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG [-rd size=PIXELS]
"""
import os
import sys

import pya


def argument(name):
    value = globals().get(name)
    if not isinstance(value, str) or not value:
        print(f"layout_picture: missing argument, give -rd {name}=...", file=sys.stderr)
        sys.exit(1)
    return value


gds_path = argument("gds")
lyp_path = argument("lyp")
png_path = argument("png")
pixels = int(globals().get("size") or 900)
for path in (gds_path, lyp_path):
    if not os.path.isfile(path):
        print(f"layout_picture: {path} does not exist", file=sys.stderr)
        sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds_path, False)
view.load_layer_props(lyp_path)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_path, pixels, pixels)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    print(f"layout_picture: no picture written to {png_path}", file=sys.stderr)
    sys.exit(1)
print(f"layout_picture: wrote {png_path}")
