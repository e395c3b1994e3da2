#!/usr/bin/env python3
# ============================================================================
# unit_area.py : cell area by unit from the kept-unit synthesis report
# ============================================================================

import re
import sys

UNITS = [
    ("fbc_pixel_in", "Pixel input"),
    ("fbc_row_buffer", "Row buffer"),
    ("fbc_transform", "Transform"),
    ("fbc_coef_regfile", "Register file"),
    ("fbc_level_eval", "Evaluators"),
    ("fbc_level_search", "Level search"),
    ("fbc_packer", "Packer"),
    ("fbc_line_store", "Line store and drain"),
    ("fbc_ahb_regs", "AHB registers"),
    ("fbc_cdc", "Crossings"),
]


def read_report(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"=== (.+) ===", line)
            if header:
                name = header.group(1)
                if " " in name:
                    name = None
                else:
                    modules[name] = {"cells": 0, "area": 0.0, "macro": 0.0}
                continue
            if name is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                modules[name]["cells"] = int(fields[0])
                modules[name]["area"] = float(fields[1])
            elif len(fields) == 3 and fields[1:] == ["-", "submodules"]:
                modules[name]["cells"] -= int(fields[0])
            elif len(fields) == 3 and fields[2].startswith("RM_IHPSG13"):
                modules[name]["macro"] += float(fields[1])
    if not modules:
        sys.exit(f"no module found in {path}")
    return modules


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_area.py UNITS_RPT TOP")
    modules = read_report(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"top {top} not in {sys.argv[1]}")

    rows = []
    claimed = set()
    for module, label in UNITS:
        names = [m for m in modules if m == module or m.startswith(module + "$")]
        if not names:
            sys.exit(f"unit {module} not in {sys.argv[1]}")
        claimed.update(names)
        cells = sum(modules[m]["cells"] for m in names)
        area = sum(modules[m]["area"] - modules[m]["macro"] for m in names)
        rows.append((label, cells, area))
    rest = [m for m in modules if m not in claimed]
    rows.append(("Top, resets and code core glue",
                 sum(modules[m]["cells"] for m in rest),
                 sum(modules[m]["area"] - modules[m]["macro"] for m in rest)))

    # Counts include the macros, which the area column leaves out
    total_cells = sum(row[1] for row in rows)
    total_area = sum(row[2] for row in rows)
    macro_area = sum(module["macro"] for module in modules.values())
    print(f"{'Unit':32s} {'Cells':>8s} {'Cell area (um2)':>16s}")
    for label, cells, area in rows:
        print(f"{label:32s} {cells:8d} {area:16.1f}")
    print(f"{'Total, SRAMs aside':32s} {total_cells:8d} {total_area:16.1f}")
    print(f"{'SRAMs':32s} {'':8s} {macro_area:16.1f}")


if __name__ == "__main__":
    main()
