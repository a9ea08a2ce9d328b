# Writes a small layout with a TopMetal2 strap inside a subcell, beside a
# TopMetal1 strap, for the TopMetal2 check: python3 topmetal2_strap.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fseq")
strap = layout.create_cell("strap")
top_metal1 = layout.layer(126, 0)
top_metal2 = layout.layer(134, 0)

top.shapes(top_metal1).insert(db.Box(0, 0, 10000, 400000))
strap.shapes(top_metal2).insert(db.Box(0, 0, 400000, 10000))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(20000, 50000))))
layout.write(sys.argv[1])
