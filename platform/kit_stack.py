#!/usr/bin/env python3
# ==============================================================================
# kit_stack.py : the metal and via layers of a technology LEF, bottom to top
# ==============================================================================
"""The routing and cut layers of a technology LEF in the order that it lists
them, which is the order of the stack, and the ones above a named layer.
Read by platform/make_platform.py (which layers to cut) and by
scripts/gds_layers.py (which layers to refuse in the GDS)."""

import re


def stack(lef_text):
    """Names of the ROUTING and CUT layers, bottom to top."""
    names = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef_text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        if kind is not None and kind.group(1) in ("ROUTING", "CUT"):
            names.append(match.group(1))
    return names


def above(lef_text, top):
    """Names of the routing and cut layers above TOP; ValueError if TOP is not
    a routing layer of the stack."""
    names = stack(lef_text)
    if top not in names:
        raise ValueError("no layer %s in the stack %s" % (top, " ".join(names) or "(empty)"))
    return names[names.index(top) + 1:]
