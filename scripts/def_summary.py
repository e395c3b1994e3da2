#!/usr/bin/env python3
# ============================================================================
# def_summary.py : what differs between two final layouts
# ============================================================================
"""Counts what differs between two DEF files of the same block: cells added,
removed, resized and moved, by kind of cell, nets whose pins or wiring
differ, and whether the supply grid and the pins are the same.

usage: def_summary.py BEFORE.def AFTER.def [PATH_FROM PATH_TO]

PATH_FROM and PATH_TO rename instance paths in BEFORE first, for a netlist
whose hierarchy names changed (for example '.u_macro' to '.g_macro.u_macro').
"""

import re
import sys
from collections import Counter


def section(text, name):
    start = re.search(r"^" + name + r" \d+ ;", text, re.M)
    if not start:
        raise SystemExit(f"no {name} section")
    end = text.find("END " + name, start.end())
    return text[start.end():end]


def entries(body):
    found = {}
    for block in body.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            found[match.group(1)] = block
    return found


def components(text):
    cells = {}
    for name, block in entries(section(text, "COMPONENTS")).items():
        words = block.split()
        master = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(text):
    found = {}
    for name, block in entries(section(text, "NETS")).items():
        head, _, wiring = block.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0])))
        found[name] = (pins, " ".join(wiring.split()))
    return found


def kind(name, master):
    for prefix, label in (("clkbuf_", "clock tree"), ("clkload", "clock tree"), ("hold", "hold buffer"),
                          ("tree_", "planned tree"), ("spare_", "spare"), ("FILLER", "filler"),
                          ("TAP", "tap"), ("ANTENNA", "diode")):
        if name.startswith(prefix):
            return label
    if "fill" in master:
        return "filler"
    if "antenna" in master:
        return "diode"
    return "other"


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit(__doc__)
    before = open(sys.argv[1]).read()
    after = open(sys.argv[2]).read()
    if len(sys.argv) == 5:
        before = before.replace(sys.argv[3], sys.argv[4])

    old_cells = components(before)
    new_cells = components(after)
    added = Counter(kind(n, new_cells[n][0]) for n in set(new_cells) - set(old_cells))
    removed = Counter(kind(n, old_cells[n][0]) for n in set(old_cells) - set(new_cells))
    common = set(old_cells) & set(new_cells)
    resized = Counter(kind(n, new_cells[n][0]) for n in common if old_cells[n][0] != new_cells[n][0])
    moved = Counter(kind(n, new_cells[n][0]) for n in common if old_cells[n][1] != new_cells[n][1])

    print(f"cells: {len(old_cells)} before, {len(new_cells)} after, {len(common)} in both")
    for label, counts in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        detail = ", ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "none"
        print(f"  {label:<8} {sum(counts.values()):>6}  ({detail})")

    old_nets = nets(before)
    new_nets = nets(after)
    shared = set(old_nets) & set(new_nets)
    repinned = sum(1 for n in shared if old_nets[n][0] != new_nets[n][0])
    rewired = sum(1 for n in shared if old_nets[n][1] != new_nets[n][1])
    print(f"nets: {len(old_nets)} before, {len(new_nets)} after, {len(shared)} in both, "
          f"{repinned} with other pins, {rewired} with other wiring")

    same_grid = section(before, "SPECIALNETS") == section(after, "SPECIALNETS")
    same_pins = section(before, "PINS") == section(after, "PINS")
    print(f"supply grid: {'same' if same_grid else 'DIFFERENT'}, pins: {'same' if same_pins else 'DIFFERENT'}")


if __name__ == "__main__":
    main()
