"""Placed layout picture"""

import re

import pya

MACROS = ("fakeram", "bpu_part", "droop_thermal_sensor")

# KLayout leaves a cell without a layout empty, so its box comes from the LEF's SIZE.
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

# Draw the standard cells as their density in square bins, since single cells are
# under a pixel at this size. Macros keep their own boxes.
drawing = pya.Layout()
drawing.dbu = placed.dbu
cell = drawing.create_cell("placed")
die = top.bbox()
bin_size = max(die.width(), die.height()) // 160
columns = die.width() // bin_size + 1
rows = die.height() // bin_size + 1
used = [[0.0] * columns for _ in range(rows)]
macro_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "PHY_EDGE")):
        continue
    if name.startswith(MACROS):
        macro_boxes.append(sizes[name].transformed(instance.dcplx_trans))
        continue
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.dcplx_trans).to_itype(placed.dbu)
    centre = box.center()
    row = min(rows - 1, max(0, (centre.y - die.bottom) // bin_size))
    column = min(columns - 1, max(0, (centre.x - die.left) // bin_size))
    used[row][column] += box.width() * box.height()

# shade each bin by the share of it that cells cover
shades = [0xF4E6A8, 0xE9B45C, 0xD9772E, 0xB83A1C, 0x7A1010]
levels = [drawing.layer(10 + level, 0) for level in range(len(shades))]
for row in range(rows):
    for column in range(columns):
        share = used[row][column] / float(bin_size * bin_size)
        if share <= 0.02:
            continue
        level = min(len(shades) - 1, int(share / 0.2))
        left = die.left + column * bin_size
        bottom = die.bottom + row * bin_size
        cell.shapes(levels[level]).insert(pya.Box(left, bottom, left + bin_size, bottom + bin_size))
layers = {"macros": drawing.layer(2, 0), "die": drawing.layer(3, 0)}
for box in macro_boxes:
    cell.shapes(layers["macros"]).insert(box)
cell.shapes(layers["die"]).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
styles = [(layers["die"], 0xFFFFFF, 0x000000)]
styles += [(layer, shade, shade) for layer, shade in zip(levels, shades)]
styles += [(layers["macros"], 0x3060C0, 0x102060)]
for layer, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{drawing.get_info(layer).layer}/0@1"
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
