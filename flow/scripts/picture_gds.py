# Small layout picture of the cluster, drawn by KLayout from its merged GDS
import os
import re
import pya

layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

# Macro outlines
# The SRAM and PLL cells are empty in the GDS, so each one gets a box of its
# LEF size on a layer of the picture's own.
macro_layer = layout.layer(1001, 0)
pll_layer = layout.layer(1002, 0)
for lef in os.environ["PICTURE_MACRO_LEFS"].split():
    with open(lef) as stream:
        text = stream.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        cell = layout.cell(name)
        if cell is None:
            raise RuntimeError(f"{lef}: macro {name} is not in the GDS")
        layer = pll_layer if name == "ec_pll" else macro_layer
        cell.shapes(layer).insert(pya.DBox(0, 0, float(width), float(height)))

# Die and partition outlines
partition = layout.cell("ec_partition")
if partition is None or partition.bbox().empty():
    raise RuntimeError("no layout of ec_partition in the GDS")
partition.shapes(layout.layer(1000, 0)).insert(partition.bbox())
top.shapes(layout.layer(1000, 0)).insert(top.bbox())

# Standard-cell rows and the logic in them
# Fill, decap and tap cells cover the rest of every row, so they are drawn
# lighter than the logic cells.
for cell in (top, partition):
    rows = pya.Region()
    logic = pya.Region()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if "_ASAP7_75t_" in name:
            rows.insert(instance.bbox())
            if not name.startswith(("DECAP", "FILLER", "TAPCELL")):
                logic.insert(instance.bbox())
    cell.shapes(layout.layer(1004, 0)).insert(rows.merged())
    cell.shapes(layout.layer(1005, 0)).insert(logic.merged())

# PLL keep-out
# Taken from the hard placement blockage of the DEF that the GDS was written
# from, because the floorplan snaps it outward to the site grid.
keepout = None
with open(os.environ["PICTURE_DEF"]) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("END BLOCKAGES"):
            break
        match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            corners = [int(value) / def_units for value in match.groups()]
            keepout = pya.DBox(*corners)
if keepout is None:
    raise RuntimeError("no hard placement blockage in " + os.environ["PICTURE_DEF"])
top.shapes(layout.layer(1003, 0)).insert(keepout)

# Layers shown
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
layers = [
    ("1004/0", 0xe9eee2, 0xe9eee2, 0),
    ("1005/0", 0xa8bf8c, 0xa8bf8c, 0),
    ("1000/0", 0x404040, None, 1),
    ("1001/0", 0x1f4e9c, 0x1f4e9c, 1),
    ("1002/0", 0xe07b00, 0xe07b00, 1),
    ("1003/0", 0xd62728, None, 2),
]
for source, frame, fill, width in layers:
    properties = pya.LayerProperties()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill or 0xffffff
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(top.dbbox().enlarged(2, 2))
view.save_image(os.environ["PICTURE_OUTPUT"], 800, 800)
