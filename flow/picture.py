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

# cell colours by unit, in the order of the data flow from west to east
groups = [
    ("intake", r"u_intake/", 0x2e8b57),
    ("window", r"u_search/u_window/", 0xe08a00),
    ("lanes", r"u_search/lane_rows", 0xc0392b),
    ("search control", r"u_search/u_(select|scheduler|candidates|vector_field|flash)/", 0x2850a0),
    ("output", r"u_search/u_output/", 0x8e44ad),
    ("bist", r"u_bist/", 0x707070),
    ("always-on", r"u_(edge|apb|ownership|out|status_cdc|tile_in|ref_in|config_cdc|event_cdc|sequencer)/", 0x6e4b1f),
]
skipped = re.compile(r"sg13g2_(fill|decap)")

drawing = db.Layout()
drawing.dbu = 0.001
die = drawing.layer(1, 0)
blocks = drawing.layer(2, 0)
strip = drawing.layer(3, 0)
other = drawing.layer(4, 0)
group_layers = [drawing.layer(10 + index, 0) for index in range(len(groups))]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    area = [int(value) / units for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    placed = [(name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation)
              for name, master, x, y, orientation in re.findall(pattern, components, re.M)]
    return design, area, rows, placed


design, area, rows, placed = read_def(definition)
sheet = drawing.create_cell(design)
sheet.shapes(die).insert(db.DBox(*area))
partition_design = read_def(partition) if partition else None


def draw(cells, dx=0.0, dy=0.0):
    for name, master, x, y, orientation in cells:
        if skipped.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(dx + x, dy + y, dx + x + width, dy + y + height)
        if partition_design and master == partition_design[0]:
            draw(partition_design[3], x, y)
            continue
        if not master.startswith("sg13g2_"):
            sheet.shapes(blocks).insert(box)
            continue
        layer = other
        for (label, pattern, colour), group_layer in zip(groups, group_layers):
            if re.match(pattern, name):
                layer = group_layer
                break
        sheet.shapes(layer).insert(box)


draw(placed)

# the always-on strip: the top's rows above the partition
if partition_design:
    core = next((x, y) for name, master, x, y, orientation in placed if master == partition_design[0])
    core_top = core[1] + partition_design[1][3]
    strip_rows = [(x, y) for x, y in rows if y >= core_top]
    if strip_rows:
        row_height = 3.78
        left = min(x for x, y in strip_rows)
        bottom = min(y for x, y in strip_rows)
        top = max(y for x, y in strip_rows) + row_height
        sheet.shapes(strip).insert(db.DBox(left, bottom, area[2] - left, top))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
styles = [(die, 0xffffff, 0x000000, 1), (blocks, 0xf0dcb0, 0x905010, 0), (other, 0xb8b8b8, 0xb8b8b8, 0)]
styles += [(layer, colour, colour, 0) for layer, (label, pattern, colour) in zip(group_layers, groups)]
styles += [(strip, 0xffffff, 0x000000, 1)]
for layer, fill, frame, dither in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1000
view.save_image(picture, width, int(width * (area[3] - area[1]) / (area[2] - area[0])))
print(f"picture {picture}: {design}")
