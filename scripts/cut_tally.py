#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_tally.py
# Nets across a global-route cut line, by kind
# ----------------------------------------------------------------------
"""Usage: cut_tally.py CUTS_CSV

Reads the cuts.csv that scripts/gr_probe.tcl writes and prints, for each
cut, the nets that cross it grouped by kind: SRAM pins, ports, clock,
and otherwise the units whose named cells the net touches.
"""

import csv
import sys
from collections import Counter, defaultdict


def kind(row):
    if row["macros"]:
        return "sram " + row["macros"]
    if row["ports"]:
        return "port"
    if row["net"].startswith("clk") or "clknet" in row["net"]:
        return "clock"
    units = row["units"]
    return "units " + units if units else "unnamed cells only"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    by_cut = defaultdict(Counter)
    layers = defaultdict(Counter)
    spans = defaultdict(Counter)
    rows = 0
    with open(sys.argv[1], newline="") as table:
        for row in csv.DictReader(table):
            rows += 1
            by_cut[row["cut"]][kind(row)] += 1
            for layer in row["layer"].split("/"):
                layers[row["cut"]][layer] += 1
            for axis in "xy":
                extent = float(row[axis + "1"]) - float(row[axis + "0"])
                spans[row["cut"]][f"pins within 20 um in {axis}" if extent < 20
                                  else f"pins 20 to 80 um apart in {axis}" if extent < 80
                                  else f"pins over 80 um apart in {axis}"] += 1
    if not rows:
        sys.exit("cut_tally.py: no crossings in " + sys.argv[1])
    for cut, counts in by_cut.items():
        total = sum(counts.values())
        print(f"{cut}: {total} nets")
        print("  layers: " + ", ".join(f"{l} {n}" for l, n in sorted(layers[cut].items())))
        for span, n in sorted(spans[cut].items()):
            print(f"  {span:32s} {n:6d}")
        for name, n in counts.most_common(25):
            print(f"  {name:60s} {n:6d}")


if __name__ == "__main__":
    main()
