# Writes a layout that the strict antenna check must fail: the kit's
# sg13g2_inv_1 with a 280 um2 Metal1 plate on its input A (gate area 0.24 um2,
# so a ratio of about 1,160 against the limit of 200).
# Run: klayout -b -r scripts/antenna_bad_gds.py -rd cells=STDCELL_GDS -rd out=OUT_GDS

import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise RuntimeError("sg13g2_inv_1 is not in " + cells)

top = layout.create_cell("antenna_bad")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))

# PLATE ON A
# The pin of A spans x 0.31 to 0.625 um and y 1.52 to 1.85 um on Metal1. The
# plate stands west of the cell, clear of the supply fingers, so the net holds
# no diffusion.
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-2.0, 1.52, 0.4, 1.85))
top.shapes(metal1).insert(pya.DBox(-102.0, 0.5, -2.0, 3.3))

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
