#!/usr/bin/env python3
# ==============================================================================
# make_bad_gds.py : small GDS files, the good and bad inputs of
# scripts/gds_layers.py
# ==============================================================================
"""Writes into OUT_DIR:

  good.gds         M1, V1 and M2 boxes, an SLVT implant box, a boundary box
                   and a text label, which the layer check must pass;
  bad_NAME.gds     the M1 and M2 boxes and one box on NAME, for each metal
                   and via layer above M7 that the kit gives a GDS number:
                   V7 75/0, M8 80/0, V8 85/0, M9 90/0, V9 95/0. The check must
                   refuse each file. (The kit's Pad layer has no GDS number;
                   a shape on an unnamed layer fails the check by itself.)

The layers are typed here on purpose: the test input does not share the
check's own reading of the kit.

    $PYTHON_EXE tests/cases/gds/make_bad_gds.py OUT_DIR
"""

import os
import sys

import klayout.db as db

ALLOWED = ((19, 0), (21, 0), (20, 0), (97, 0), (100, 0))
ABOVE_M7 = (("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95))


def write(path, layers, text=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("bad_top")
    for layer, datatype in layers:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 4000, 400))
    if text:
        top.shapes(layout.layer(101, 0)).insert(db.Text("bad_top", db.Trans(db.Point(100, 100))))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good.gds"), ALLOWED, text=True)
    for name, layer in ABOVE_M7:
        write(os.path.join(out, "bad_%s.gds" % name), ((19, 0), (20, 0), (layer, 0)))


if __name__ == "__main__":
    main()
