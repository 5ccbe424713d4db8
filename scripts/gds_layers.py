#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : no shape in the GDS on any layer above M7
# ==============================================================================
"""Reads a GDS with KLayout, the kit's layer properties and the flow's stream
layer map, counts the shapes
of every layer in the top cell and the cells that it uses (each cell's own
shapes once, not once for each instance), and fails on any shape on V7, M8,
V8 or M9, and on any layer that neither names.

    $PYTHON_EXE scripts/gds_layers.py GDS KIT_LYP STREAM_LYT [TOP]
"""

import re
import sys

import klayout.db as db

ABOVE_M7 = {75, 80, 85, 90}


def kit_layers(lyp_path):
    """{(layer, datatype): name} from the kit's layer properties."""
    text = open(lyp_path).read()
    names = {}
    for match in re.finditer(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", text, re.S):
        source = re.match(r"\s*(\d+)/(\d+)", match.group(2))
        if source is None:
            sys.exit("gds_layers: FAIL unparsed layer source '%s' in %s" % (match.group(2), lyp_path))
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*?)\s*$", match.group(1))
        names[(int(source.group(1)), int(source.group(2)))] = label.group(1) if label else match.group(1).strip()
    if not names:
        sys.exit("gds_layers: FAIL no layers read from %s" % lyp_path)
    return names


def stream_layers(lyt_path):
    """{(layer, datatype): name} from the layer map of the flow's .lyt."""
    text = open(lyt_path).read()
    names = {}
    for entry in re.findall(r"'([^']*)'", "".join(re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S))):
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if match is None:
            sys.exit("gds_layers: FAIL unparsed layer map entry '%s' in %s" % (entry, lyt_path))
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        sys.exit("gds_layers: FAIL no layer map read from %s" % lyt_path)
    return names


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds_path, lyp_path, lyt_path = sys.argv[1:4]
    names = stream_layers(lyt_path)
    names.update(kit_layers(lyp_path))
    layout = db.Layout()
    layout.read(gds_path)
    if len(sys.argv) == 5:
        top = layout.cell(sys.argv[4])
        if top is None:
            sys.exit("gds_layers: FAIL no cell %s in %s" % (sys.argv[4], gds_path))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("gds_layers: FAIL %d top cells in %s" % (len(tops), gds_path))
        top = tops[0]

    # shapes counted once in each cell that the top cell uses, itself included
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    failures = 0
    print("gds_layers: %s, top cell %s, %d cells under it" % (gds_path, top.name, len(cells) - 1))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in cells)
        if shapes == 0:
            continue
        key = (info.layer, info.datatype)
        name = names.get(key)
        verdict = "ok"
        if name is None:
            verdict = "FAIL named by neither the kit nor the stream map"
            failures += 1
        elif info.layer in ABOVE_M7:
            verdict = "FAIL above M7"
            failures += 1
        print("gds_layers: %3d/%-3d %-22s %10d shapes  %s" % (info.layer, info.datatype, name or "?", shapes, verdict))
    if failures:
        print("gds_layers: FAIL %d layers with shapes above M7 or unknown" % failures)
        sys.exit(1)
    print("gds_layers: PASS no shape above M7")


if __name__ == "__main__":
    main()
