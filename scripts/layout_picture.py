"""Layout picture for the README: instance boxes coloured by unit, drawn by KLayout.

usage: layout_picture.py BOXES PNG   (BOXES from scripts/layout_picture.tcl)
"""
import sys

import klayout.db as db
import klayout.lay as lay

colours = {
    "macro": 0x404040, "u_lane": 0x3070d0, "u_xbar": 0xe03030, "u_builder": 0x30a040,
    "u_act_buf": 0x90d060, "u_codebook": 0x60c0a0, "u_bank": 0xff9030, "u_dispatch": 0xb050d0,
    "u_complete": 0xd0a020, "u_outlier": 0xc07040, "u_accum": 0x806020, "u_regs": 0x20c0e0,
    "u_seq": 0xe070b0, "other": 0xa0a0a0,
}
boxes_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("laiwu_gemv")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0, unit)
outline = layout.layer(100, 0, "die")

with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        unit = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
            continue
        if unit not in layers:
            unit = "u_seq" if unit.startswith("u_seq") else "other"
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer in view.each_layer():
    name = layer.source.split()[0].split("@")[0]
    unit = next((key for key in colours if layer.source.startswith(key)), None)
    colour = colours.get(unit, 0x000000)
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    layer.width = 0
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 420)
