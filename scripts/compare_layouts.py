#!/usr/bin/env python3
# ============================================================================
# compare_layouts.py : grid and rerouted nets of a metal-only change
# ============================================================================
"""Compares the final DEF of a metal-only change with the DEF it started
from. The power grid (SPECIALNETS) must be the same line for line, since the
change may use Metal1 to Metal5 only for signal wiring. Every signal net
whose pins or wiring differ is listed.

usage: compare_layouts.py START.def FINAL.def REPORT.txt
"""

import re
import sys


def section(text, name):
    start = re.search(r"^" + name + r" \d+ ;", text, re.M)
    end = text.find("END " + name, start.end() if start else 0)
    if not start or end < 0:
        return None
    return text[start.end():end]


def entries(body):
    found = {}
    for block in body.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            found[match.group(1)] = " ".join(block.split())
    return found


def main():
    start_path, final_path, report_path = sys.argv[1:4]
    start = open(start_path).read()
    final = open(final_path).read()
    lines = [f"Layouts compared, written by scripts/compare_layouts.py", "",
             f"start  {start_path}", f"final  {final_path}", ""]
    failed = []

    start_special = section(start, "SPECIALNETS")
    final_special = section(final, "SPECIALNETS")
    if start_special is None or final_special is None:
        failed.append("a DEF has no SPECIALNETS section")
    else:
        start_grid = entries(start_special)
        final_grid = entries(final_special)
        lines.append(f"supply nets: {len(start_grid)} at the start, {len(final_grid)} at the end")
        for net in sorted(set(start_grid) | set(final_grid)):
            if start_grid.get(net) != final_grid.get(net):
                failed.append(f"supply net {net} differs")
        shapes = sum(text.count(" NEW ") + 1 for text in final_grid.values())
        lines.append(f"supply wiring: {shapes} pieces, "
                     f"{'unchanged' if not failed else 'CHANGED'}")

    start_nets = entries(section(start, "NETS") or "")
    final_nets = entries(section(final, "NETS") or "")
    if not start_nets or not final_nets:
        failed.append("a DEF has no NETS section")
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    changed = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n] != final_nets[n])
    lines.append(f"signal nets: {len(start_nets)} at the start, {len(final_nets)} at the end")
    lines.append(f"rerouted: {len(added) + len(removed) + len(changed)} "
                 f"({len(changed)} changed, {len(added)} new, {len(removed)} gone)")
    lines.append("")
    lines.append("Rerouted nets")
    for kind, names in (("changed", changed), ("new", added), ("gone", removed)):
        for name in names:
            lines.append(f"  {kind:8s} {name}")
    lines.append("")
    for text in failed:
        lines.append(f"FAIL {text}")
    lines.append(f"compare layouts: {'FAIL' if failed else 'PASS'}")
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
