#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pair_cones.py
# Bank pairs' queue logic kept apart in a mapped netlist
# ----------------------------------------------------------------------
"""Usage: pair_cones.py NETLIST

Follows the outputs of each bank pair's write-queue entry registers through
the combinational cells of a mapped netlist, up to the next register or to
a net of the pair's forwarded word (forward_data), and fails when a cell is
reached from the entries of two pairs. Such a cell joins two pairs' words,
so the placer cannot put both pairs' entries beside their own macros.
"""

import re
import sys
from collections import defaultdict

ENTRY = re.compile(r"u_bank_arbiter\.gen_bank\[(\d)\]\.entry_(?:data|address)\[")
FORWARD = re.compile(r"u_bank_arbiter\.forward_data\[")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STOPS = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def main(path):
    cells = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                match = CELL.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    name = clean(match.group(2))
                    cells[name] = (match.group(1), {})
                continue
            if line.strip().startswith(");"):
                name = None
                continue
            match = PIN.match(line)
            if match and match.group(2).strip():
                cells[name][1][match.group(1)] = clean(match.group(2))

    if not cells:
        print(f"FAIL {path}: no cells read")
        return 1

    loads = defaultdict(list)
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(cell)

    # Pairs that reach each net, from the entry registers forward
    reach = defaultdict(set)
    frontier = []
    entries = defaultdict(int)
    for cell, (master, pins) in cells.items():
        match = ENTRY.search(cell)
        if not match:
            continue
        pair = int(match.group(1))
        entries[pair] += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                reach[net].add(pair)
                frontier.append(net)
    if sorted(entries) != [0, 1, 2, 3]:
        print(f"FAIL {path}: entry registers found for pairs {sorted(entries)}")
        return 1

    joined = {}
    while frontier:
        net = frontier.pop()
        if FORWARD.search(net):
            continue
        for cell in loads[net]:
            master, pins = cells[cell]
            if master.startswith(STOPS):
                continue
            pairs = set()
            for pin, other in pins.items():
                if pin not in OUTPUT_PINS:
                    pairs |= reach.get(other, set())
            if len(pairs) > 1:
                joined[cell] = (master, pairs)
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and not pairs <= reach[out]:
                    reach[out] |= pairs
                    frontier.append(out)

    counts = ", ".join(f"pair {pair} {entries[pair]}" for pair in sorted(entries))
    print(f"entry registers: {counts}")
    if joined:
        kinds = defaultdict(int)
        for master, pairs in joined.values():
            kinds[master] += 1
        print(f"FAIL {path}: {len(joined)} cells join the entries of two or more pairs")
        for master, count in sorted(kinds.items(), key=lambda item: -item[1])[:8]:
            print(f"  {master:28s} {count}")
        for cell, (master, pairs) in list(joined.items())[:5]:
            print(f"  {cell} ({master}) pairs {sorted(pairs)}")
        return 1
    print(f"PASS {path}: every cell after the entries serves one pair")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
