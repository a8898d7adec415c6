#!/usr/bin/env python3
# ===========================================================================
# layout_512x32.py
# Writes a block GDS that places the 512x32
# ===========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("valance_sched")
macro = layout.create_cell("sky130_sram_2kbyte_1rw1r_32x512_8")
boundary = layout.layer(235, 4)
macro.shapes(boundary).insert(db.Box(0, 0, 479780, 397500))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(60260, 65600))))
layout.write(sys.argv[1])
