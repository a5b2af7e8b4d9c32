"""Write a small layout for the stricter antenna count.

An inverter's input takes a Metal1 wire of the given length. A diode cell at the
wire's far end joins it only through Metal2, so the kit's deck gives the net the
diode's credit while the stricter count does not.
"""
import os
import sys

import klayout.db as db

length = float(sys.argv[1])
output = sys.argv[2]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

layout = db.Layout()
layout.read(kit)
top = layout.create_cell("antenna_case")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
um = 1 / layout.dbu

# inverter at the origin, input pin A at x 0.31 to 0.625, y 1.52 to 1.85
inverter = layout.cell("sg13g2_inv_1").cell_index()
top.insert(db.CellInstArray(inverter, db.Trans(0, 0)))
start = -length
top.shapes(metal1).insert(db.Box(start * um, 1.55 * um, 0.6 * um, 1.82 * um))

# diode left of the wire, pin A on Metal1 at x 0.38 to 0.63, y 1.13 to 2.68
diode = layout.cell("sg13g2_antennanp").cell_index()
diode_x = start - 3.0
top.insert(db.CellInstArray(diode, db.Trans(int(diode_x * um), 0)))
pin_x = diode_x + 0.505
for x in (start + 0.2, pin_x):
    top.shapes(via1).insert(db.Box((x - 0.095) * um, 1.59 * um, (x + 0.095) * um, 1.78 * um))
top.shapes(metal2).insert(db.Box((pin_x - 0.2) * um, 1.5 * um, (start + 0.4) * um, 1.87 * um))
top.shapes(metal1).insert(db.Box((pin_x - 0.15) * um, 1.55 * um, (pin_x + 0.15) * um, 1.82 * um))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
