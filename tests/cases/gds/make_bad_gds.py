#!/usr/bin/env python3
# ==============================================================================
# make_bad_gds.py : a small GDS with one M8 shape, the bad input of
# scripts/gds_layers.py
# ==============================================================================
"""Writes OUT.gds: a top cell with an M1 and an M2 box (allowed) and one M8
box (layer 80/0), which the layer check must refuse.

    $PYTHON_EXE tests/cases/gds/make_bad_gds.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad_top")
for layer, datatype in ((19, 0), (20, 0), (80, 0)):
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 4000, 400))
layout.write(sys.argv[1])
