"""Layout picture of the final GDS, drawn by KLayout with the platform's layer colours.

usage: gds_picture.py GDS LYP PNG [WIDTH]
"""
import sys

import klayout.lay as lay

gds_file, lyp_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1800

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# The picture keeps the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
