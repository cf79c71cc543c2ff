# ============================================================
# check_topmetal2.py  No shape on TopMetal2 in the GDS
# ============================================================

# Run as: klayout -b -r scripts/check_topmetal2.py -rd gds=FILE
# TopMetal2 belongs to the chip, so the block must leave it empty in every
# cell, the macros' included.

import sys

import pya

TOPMETAL2 = 134

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

count = 0
first = None
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer != TOPMETAL2:
        continue
    shapes = top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        if first is None:
            box = shapes.shape().bbox().transformed(shapes.trans())
            first = (info.datatype, box.left * layout.dbu, box.bottom * layout.dbu)
        shapes.next()

print(f"{gds}: top cell {top.name}, {count} shapes on TopMetal2 ({TOPMETAL2})")
if count:
    datatype, x, y = first
    print(f"FAIL topmetal2: {count} shapes, the first on datatype {datatype} at ({x:.2f}, {y:.2f}) um")
    sys.exit(1)
