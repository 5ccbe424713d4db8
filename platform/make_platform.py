#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_platform.py
# ASAP7 platform copy with the stack cut to M7
# ------------------------------------------------------------------------------

import os
import re
import shutil
import sys
from pathlib import Path

import kit_stack

TOP = "M7"

# Set by kit_layers() from the source platform: the routing and cut layers
# above TOP in its technology LEF, their GDS layer numbers in its stream layer
# map and layer properties, and the stack from M1 to TOP
REMOVED = []
REMOVED_GDS = []
STACK = []
removed_word = None


def kit_layers(source):
    global REMOVED, REMOVED_GDS, STACK, removed_word
    layers = kit_stack.stack((source / "lef" / "asap7_tech_1x_201209.lef").read_text())
    if "M1" not in layers or TOP not in layers:
        sys.exit(f"make_platform: source stack {' '.join(layers)} lacks M1 or {TOP}")
    REMOVED = layers[layers.index(TOP) + 1:]
    STACK = layers[layers.index("M1"):layers.index(TOP) + 1]
    numbers = set()
    lyt = (source / "KLayout" / "asap7.lyt").read_text()
    for entry in re.findall(r"'([^']*)'", "".join(re.findall(r"layer_map\(([^)]*)\)", lyt))):
        name, _, source_layer = entry.partition(":")
        if name.strip().split(".")[0] in REMOVED:
            numbers.add(source_layer.strip().split("/")[0])
    lyp = (source / "KLayout" / "asap7.lyp").read_text()
    for name, source_layer in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>.*?<source>(\d+)/", lyp, re.S):
        if name in REMOVED:
            numbers.add(source_layer)
    REMOVED_GDS = sorted(numbers, key=int)
    removed_word = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def cut_lef(text):
    # Drop every LAYER, VIA and VIARULE statement that names a removed layer.
    block = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+).*?^END\s+\2\s*$\n?", re.M | re.S)
    kept = []
    position = 0
    for match in block.finditer(text):
        kept.append(text[position:match.start()])
        kind, name = match.group(1), match.group(2)
        body = match.group(0)
        if kind == "LAYER" and name in REMOVED:
            pass
        elif kind != "LAYER" and re.search(r"^\s*LAYER\s+(" + "|".join(REMOVED) + r")\s*;", body, re.M):
            pass
        else:
            kept.append(body)
        position = match.end()
    kept.append(text[position:])
    return "".join(kept)


def lef_layers(text):
    return re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M)


# ------------------------------------------------------------------------------
# Line filters for Tcl, KLayout and OpenLane files
# ------------------------------------------------------------------------------

def drop_lines(text):
    return "".join(line for line in text.splitlines(True) if not removed_word.search(line))


def cut_layer_map(text):
    def keep_entry(entry):
        name = entry.strip("'").split(":")[0].strip().split(".")[0]
        return name not in REMOVED

    def rewrite(match):
        entries = match.group(1).split(";")
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    return re.sub(r"layer_map\(([^)]*)\)", rewrite, text)


def cut_lyt(text):
    text = cut_layer_map(text)
    lines = []
    for line in text.splitlines(True):
        if re.search(r"<(connection|symbols)>", line) and removed_word.search(line):
            continue
        lines.append(line)
    return "".join(lines)


def cut_lyp(text):
    layer = r"(" + "|".join(REMOVED_GDS) + r")/\d+@"
    properties = re.compile(r"^\s*<properties>.*?</properties>\s*\n", re.M | re.S)
    return properties.sub(lambda m: "" if re.search(r"<source>" + layer, m.group(0)) else m.group(0), text)


def cut_openlane(text):
    # RC tables list one layer a line, with a continuation at the end
    names = "|".join(REMOVED)
    text = re.sub(r",\\\n\s*(" + names + r")\s[^,\"\n]*", "", text)
    return drop_lines(text)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def rewrite(path, function):
    path.write_text(function(path.read_text()))


def check(output):
    tech_lef = output / "lef" / "asap7_tech_1x_201209.lef"
    layers = [name for name in lef_layers(tech_lef.read_text()) if re.fullmatch(r"[MV]\d", name)]
    if layers[-len(STACK):] != STACK or len(layers) != len(STACK) + 1:
        sys.exit(f"make_platform: routing stack is {' '.join(layers)}, expected V0 then M1 to M7")
    checked = [tech_lef, output / "setRC.tcl", output / "fastroute.tcl", output / "config.mk",
               output / "openRoad" / "make_tracks.tcl", output / "KLayout" / "asap7.lyt",
               output / "openlane" / "config.tcl"] + sorted((output / "openRoad" / "pdn").glob("*"))
    for path in checked:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if removed_word.search(line.split("#")[0]):
                sys.exit(f"make_platform: {path}:{number} still names a removed layer: {line.strip()}")
    lyp = (output / "KLayout" / "asap7.lyp").read_text()
    if re.search(r"<source>(" + "|".join(REMOVED_GDS) + r")/", lyp):
        sys.exit("make_platform: asap7.lyp still holds a layer above M7")

    return layers[-1]


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--check":
        kit_layers(Path(sys.argv[3]))
        print(f"make_platform: {sys.argv[2]} tops out at {check(Path(sys.argv[2]))}")
        return
    if len(sys.argv) != 3:
        sys.exit("usage: make_platform.py SOURCE_PLATFORM_DIR OUTPUT_DIR | --check PLATFORM_DIR SOURCE_PLATFORM_DIR")
    source = Path(sys.argv[1])
    output = Path(sys.argv[2])
    kit_layers(source)

    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output, symlinks=False)
    for path in output.rglob("*"):
        if path.is_file():
            path.chmod(0o644)

    tech_lef = output / "lef" / "asap7_tech_1x_201209.lef"
    rewrite(tech_lef, cut_lef)
    rewrite(output / "setRC.tcl", drop_lines)
    rewrite(output / "openRoad" / "make_tracks.tcl", drop_lines)
    rewrite(output / "KLayout" / "asap7.lyt", cut_lyt)
    rewrite(output / "KLayout" / "asap7.lyp", cut_lyp)
    rewrite(output / "openlane" / "config.tcl", cut_openlane)

    print(f"make_platform: wrote {output}, top layer {check(output)}")


if __name__ == "__main__":
    main()
