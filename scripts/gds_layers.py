#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : no shape in the GDS on any layer above M7
# ==============================================================================
"""Reads a GDS with KLayout, counts the shapes of every layer in the top cell
and the cells that it uses (each cell's own shapes once, not once for each
instance), and fails on any shape on a metal or via layer above M7, and on
any layer that neither the kit's layer properties nor the flow's stream
layer map names.

The layers above M7 are every ROUTING and CUT layer that the kit's
technology LEF lists after M7. A GDS layer number is one of them when the
layer properties or the stream map give it that layer's name, and all of
its datatypes are refused. Implant, marker, boundary and text layers pass.

    $PYTHON_EXE scripts/gds_layers.py GDS KIT_LEF KIT_LYP STREAM_LYT [TOP]
"""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "platform"))
import kit_stack  # noqa: E402

TOP_LAYER = "M7"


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


def refused_numbers(lef_path, names):
    """{GDS layer number: layer name} of the metal and via layers above M7."""
    try:
        above = kit_stack.above(open(lef_path).read(), TOP_LAYER)
    except ValueError as error:
        sys.exit("gds_layers: FAIL %s in %s" % (error, lef_path))
    if not above:
        sys.exit("gds_layers: FAIL %s lists no layer above %s: the check reads the kit's full stack, "
                 "not the cut platform's" % (lef_path, TOP_LAYER))
    refused = {}
    for (layer, _), name in names.items():
        base = re.split(r"[\s.]", name.strip())[0]
        if base in above:
            refused[layer] = base
    for name in above:
        found = sorted(layer for layer, base in refused.items() if base == name)
        print("gds_layers: above %s: %-4s GDS layer %s" % (TOP_LAYER, name,
              ", ".join(map(str, found)) if found else "none named (a shape on an unnamed layer fails)"))
    return refused


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    gds_path, lef_path, lyp_path, lyt_path = sys.argv[1:5]
    names = stream_layers(lyt_path)
    names.update(kit_layers(lyp_path))
    refused = refused_numbers(lef_path, names)
    layout = db.Layout()
    layout.read(gds_path)
    if len(sys.argv) == 6:
        top = layout.cell(sys.argv[5])
        if top is None:
            sys.exit("gds_layers: FAIL no cell %s in %s" % (sys.argv[5], gds_path))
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
        elif info.layer in refused:
            verdict = "FAIL above %s (%s)" % (TOP_LAYER, refused[info.layer])
            failures += 1
        print("gds_layers: %3d/%-3d %-22s %10d shapes  %s" % (info.layer, info.datatype, name or "?", shapes, verdict))
    if failures:
        print("gds_layers: FAIL %d layers with shapes above M7 or unknown" % failures)
        sys.exit(1)
    print("gds_layers: PASS no shape above M7")


if __name__ == "__main__":
    main()
