"""Draw a placed DEF as boxes (cells grey, macros blue) into a PNG for the run records."""

import re

import pya

MACROS = ("fakeram", "bpu_part", "droop_thermal_sensor")

# KLayout leaves a macro without a layout empty, so its box comes from the LEF's SIZE.
sizes = {}
for path in lefs.split(","):  # noqa: F821 (set by -rd)
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")  # noqa: F821 (set by -rd)
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
options.lefdef_config = config
placed = pya.Layout()
placed.read(source, options)  # noqa: F821
top = placed.top_cell()

# copy each instance's box onto a layer by kind
drawing = pya.Layout()
drawing.dbu = placed.dbu
cell = drawing.create_cell("placed")
layers = {
    "cells": drawing.layer(1, 0),
    "macros": drawing.layer(2, 0),
    "die": drawing.layer(3, 0),
}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith(MACROS):
        cell.shapes(layers["macros"]).insert(sizes[name].transformed(instance.dcplx_trans))
    else:
        cell.shapes(layers["cells"]).insert(instance.bbox())
cell.shapes(layers["die"]).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
for kind, fill, frame in [("die", 0xFFFFFF, 0x000000), ("cells", 0xA0A0A0, 0x808080), ("macros", 0x3060C0, 0x102060)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{drawing.get_info(layers[kind]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = cell.dbbox()
pixels_wide = int(width)  # noqa: F821
pixels_high = max(1, int(pixels_wide * box.height() / box.width()))
view.save_image(out, pixels_wide, pixels_high)  # noqa: F821
print(f"picture: wrote {out} ({pixels_wide} x {pixels_high})")  # noqa: F821
