#!/usr/bin/env python3
# ==============================================================================
# gds_image.py : routed layout picture from the GDS
# ==============================================================================
"""Renders the routing layers of a GDS to a small PNG with KLayout.

    $PYTHON_EXE scripts/gds_image.py GDS KIT_LYP OUT.png [WIDTH]
"""

import sys

import klayout.lay as lay

COLOURS = {
    "M2": 0xc8c8c8,
    "M3": 0xb0a0d0,
    "M4": 0xf0b060,
    "M5": 0x70c070,
    "M6": 0xe06060,
    "M7": 0x3050b0,
}

gds, lyp, out = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# routing layers only
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.name.split()
    shown = len(name) >= 5 and name[3] in COLOURS and name[4] == "drawing"
    props.visible = shown
    if shown:
        props.fill_color = COLOURS[name[3]]
        props.frame_color = COLOURS[name[3]]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print("gds_image: %s, %d x %d px" % (out, width, height))
