import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, lef_list, picture = sys.argv[1:4]

# an optional placed partition is drawn inside each of its instances
partition = sys.argv[4] if len(sys.argv) > 4 else None

sizes = {}
for lef in lef_list.split():
    with open(lef) as file:
        for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.M | re.S):
            sizes[master] = (float(width), float(height))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_list.split()]
options.lefdef_config.read_lef_with_def = False
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# a flat drawing of outlines: die, standard cells, blocks, top straps
drawing = db.Layout()
drawing.dbu = placed.dbu
sheet = drawing.create_cell(top.name)
die = drawing.layer(1, 0)
cells = drawing.layer(2, 0)
blocks = drawing.layer(3, 0)
straps = drawing.layer(4, 0)
sheet.shapes(die).insert(top.bbox())
def placed_components(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orientation in re.findall(pattern, components, re.M):
        yield design, master, int(x) / units, int(y) / units, orientation


def draw(path, dx=0.0, dy=0.0):
    for design, master, x, y, orientation in placed_components(path):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(dx + x, dy + y, dx + x + width, dy + y + height)
        if master.startswith("sg13g2_"):
            sheet.shapes(cells).insert(box)
        elif partition and master == next(placed_components(partition))[0]:
            draw(partition, x, y)
        else:
            sheet.shapes(blocks).insert(box)


draw(definition)
for layer in placed.layer_indexes():
    if placed.get_info(layer).name == "TopMetal1":
        sheet.shapes(straps).insert(top.shapes(layer))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
for layer, fill, frame, dither in (
        (die, 0xffffff, 0x000000, 1),
        (blocks, 0xe8a858, 0x905010, 0),
        (straps, 0x90c090, 0x90c090, 0),
        (cells, 0x2850a0, 0x2850a0, 0)):
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1200
box = top.bbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"picture {picture}: {top.name}")
