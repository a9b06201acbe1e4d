"""Bad GDS view: one box in a top cell that is not yasso_mrc."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("yasso_mrc_old")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2919360, 1946700))
layout.write(sys.argv[1])
