import sys

import pya

top, def_file, lef_files, gds_files, out_file = sys.argv[1:6]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.produce_pins = True
config.map_file = sys.argv[6]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells from the LEFs are emptied and replaced by their layout, kept apart from the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# the kit's SRAM layouts carry a few cells that are empty as shipped (BITKIT edge, corner
# and tap cells); only those may stay empty
# a partition's layout carries the kit's cells again: a later file replaces a cell of
# the same name rather than adding its shapes a second time
shipped_empty = set()
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    source = pya.Layout()
    source.read(gds)
    shipped_empty.update(cell.name for cell in source.each_cell() if cell.is_empty())
    layout.read(gds, replace)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
kept_empty = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name in shipped_empty:
        kept_empty += 1
    elif cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} problems")
merged.write(out_file)
print(f"gds: {out_file} written with {merged.cells()} cells ({kept_empty} empty as the kit ships them)")
