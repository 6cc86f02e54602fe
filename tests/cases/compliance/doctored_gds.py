"""Writes the doctored GDS that goes with doctored.def: run with KLayout's Python, the output path as argument."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wcp")
metal5 = layout.layer(67, 0)
metal5_fill = layout.layer(67, 22)
topmetal2 = layout.layer(134, 0)

# Metal5: a wire on the reserved track at y 0.84, a legal strap, and fill
# 0.16 um from the reserved track at y 7.56
top.shapes(metal5).insert(db.Box(1000, 740, 30000, 940))
top.shapes(metal5).insert(db.Box(0, 4560, 40320, 5520))
top.shapes(metal5_fill).insert(db.Box(2000, 7200, 3000, 7300))

# TopMetal2: two wide lines 4 um apart over 70 um, which breaks TM2.bR, and a
# narrow one 2 um away over only 40 um
top.shapes(topmetal2).insert(db.Box(0, 10000, 70000, 16000))
top.shapes(topmetal2).insert(db.Box(0, 0, 80000, 6000))
top.shapes(topmetal2).insert(db.Box(0, 18000, 40000, 20000))

layout.write(sys.argv[1])
