# ============================================================
# make_gds.py  Small layout with one TopMetal2 strap
# ============================================================

# Run as: klayout -b -r make_gds.py -rd gds=FILE

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")

# A Metal5 strap, which is allowed, and a TopMetal2 strap, which is not
metal5 = layout.layer(67, 0)
topmetal2 = layout.layer(134, 0)
top.shapes(metal5).insert(pya.Box(0, 0, 100000, 1600))
top.shapes(topmetal2).insert(pya.Box(0, 10000, 100000, 15000))

layout.write(gds)
