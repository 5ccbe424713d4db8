#!/usr/bin/env python3
# ==============================================================================
# ir_sections.py : worst static drop in each M7 section of the grid
# ==============================================================================
"""Reads the node voltages that signoff's ir check writes (NET.voltage.csv)
and the section table of scripts/grid_share.tcl, and prints the worst drop of
each net in each M7 section, with its place.

    python3 scripts/ir_sections.py SUPPLY_V GRID_SHARE_LOG VDD.voltage.csv VSS.voltage.csv
"""

import csv
import re
import sys


def sections(log_path):
    found = []
    for line in open(log_path):
        match = re.match(r"\s*M7\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if match and match.group(1) != "whole":
            found.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))))
    if not found:
        sys.exit("ir_sections: FAIL no M7 sections in %s" % log_path)
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    supply = float(sys.argv[1])
    table = sections(sys.argv[2])
    print("ir_sections: supply %.3f V" % supply)
    for path in sys.argv[3:]:
        net = "VSS" if "VSS" in path.rsplit("/", 1)[-1] else "VDD"
        worst = {name: (0.0, None) for name, _, _, _ in table}
        nodes = 0
        with open(path) as source:
            for row in csv.DictReader(source):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                nodes += 1
                for name, low, high, _ in table:
                    if low <= x < high or (name == table[-1][0] and x == high):
                        if drop > worst[name][0]:
                            worst[name] = (drop, (row["Instance"], x, y))
        if nodes == 0:
            sys.exit("ir_sections: FAIL no nodes in %s" % path)
        for name, low, high, share in table:
            drop, place = worst[name]
            where = "%s (%.2f, %.2f)" % place if place else "no node"
            print("ir_sections: %s %-5s %6.1f to %6.1f um, M7 %4.1f%% a rail: worst %.2f mV (%.2f%%) at %s"
                  % (net, name, low, high, share, drop * 1e3, 100.0 * drop / supply, where))


if __name__ == "__main__":
    main()
