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

# Signal layers only
# The M8 and M9 straps would cover the whole block, and the cells' own layers
# below M2 add nothing at this scale.
shown = {"M2": 0x3050ff, "M3": 0xff3030, "M4": 0x30d050, "M5": 0xffd020, "M6": 0xd040ff, "M7": 0x30e0e0}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    if props.visible:
        props.fill_color = shown[words[3]]
        props.frame_color = shown[words[3]]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-flag", "false")
view.zoom_fit()

# The picture keeps the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
