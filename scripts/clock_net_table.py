#!/usr/bin/env python3
# ============================================================================
# clock_net_table.py : clock nets of the tree stage against the final layout
# ============================================================================
"""Usage: clock_net_table.py TREE.tsv FINAL.tsv FINAL.def OUTPUT.txt

The two tables come from scripts/clock_net_compare.tcl, the first on the
clock-tree stage with the placement estimate and the second on the final
layout with the sign-off extraction. The routed layers are read from the
final DEF."""

import re
import statistics
import sys
from collections import defaultdict

CLASSES = ["trunk", "tap", "into_gates", "ungated_leaf", "gated"]
LATE_SHARE = 0.02


def read_nets(path):
    nets = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        if not line:
            continue
        row = dict(zip(header, line.split("\t")))
        for key in ("span_um", "driver_in_ns", "driver_out_ns", "earliest_ns", "latest_ns"):
            row[key] = float(row[key])
        nets[row["net"]] = row
    if not nets:
        raise SystemExit(f"{path}: no clock nets")
    return nets


def read_registers(path):
    registers = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            pin, arrival, chain = line.rstrip("\n").split("\t")
            registers[pin] = (float(arrival), chain.split(","))
    if not registers:
        raise SystemExit(f"{path}: no registers")
    return registers


def routed_layers(def_path, wanted):
    """Wire length by layer and via count of each wanted net."""
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    units = 1000
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in wanted else None
                continue
            if net is None:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            previous = None
            for x, y in point.findall(rest):
                if previous is None:
                    x, y = int(x), int(y)
                else:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            tail = point.sub("", rest).replace(";", "").split()
            for word in tail:
                if word.lower().startswith("via") or "_via" in word.lower() or word.startswith("via"):
                    vias[net] += 1
    return lengths, vias


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    tree_path, final_path, def_path, output = sys.argv[1:]
    tree = read_nets(tree_path)
    final = read_nets(final_path)
    tree_registers = read_registers(tree_path.replace(".tsv", "_registers.tsv"))
    final_registers = read_registers(final_path.replace(".tsv", "_registers.tsv"))
    common = sorted(set(tree) & set(final))
    lengths, vias = routed_layers(def_path, set(common))
    layers = sorted({layer for net in lengths.values() for layer in net})

    def stage(row):
        return row["latest_ns"] - row["driver_in_ns"]

    def wire(row):
        return row["latest_ns"] - row["driver_out_ns"]

    out = []
    out.append(f"Core clock nets, tree stage ({tree_path.split('/')[-1]}) against final ({final_path.split('/')[-1]})")
    out.append(f"Nets in both views: {len(common)}, only at the tree stage: {len(set(tree) - set(final))}, "
               f"only final: {len(set(final) - set(tree))}")
    out.append("")
    out.append("Stage delay is from the driver's input to its latest load, wire delay from its output.")
    header = f"{'class':<13} {'nets':>5} {'span um':>8} {'routed um':>10} " + \
        " ".join(f"{layer:>8}" for layer in layers) + \
        f" {'vias':>6} {'stage tree':>10} {'stage final':>11} {'wire tree':>9} {'wire final':>10}"
    out.append(header)
    for name in CLASSES:
        rows = [net for net in common if final[net]["class"] == name]
        if not rows:
            continue
        span = sum(final[net]["span_um"] for net in rows)
        routed = sum(sum(lengths[net].values()) for net in rows)
        by_layer = [sum(lengths[net].get(layer, 0.0) for net in rows) for layer in layers]
        share = " ".join(f"{100 * value / routed if routed else 0:7.1f}%" for value in by_layer)
        out.append(f"{name:<13} {len(rows):>5} {span:>8.0f} {routed:>10.0f} {share} "
                   f"{sum(vias[net] for net in rows):>6} "
                   f"{statistics.mean(stage(tree[net]) for net in rows):>10.3f} "
                   f"{statistics.mean(stage(final[net]) for net in rows):>11.3f} "
                   f"{statistics.mean(wire(tree[net]) for net in rows):>9.3f} "
                   f"{statistics.mean(wire(final[net]) for net in rows):>10.3f}")
    out.append("")

    # Registers: spread in each view and the nets that make the late ones late.
    pins = sorted(set(tree_registers) & set(final_registers))
    for label, registers in (("tree stage", tree_registers), ("final", final_registers)):
        values = sorted(registers[pin][0] for pin in pins)
        low = values[int(len(values) * 0.01)]
        high = values[int(len(values) * 0.99) - 1]
        out.append(f"Registers, {label}: {len(values)}, earliest {values[0]:.3f}, latest {values[-1]:.3f}, "
                   f"skew {values[-1] - values[0]:.3f}, middle 98% {high - low:.3f} ns")
    shift = [final_registers[pin][0] - tree_registers[pin][0] for pin in pins]
    out.append(f"Final minus tree stage, per register: mean {statistics.mean(shift):+.3f}, "
               f"min {min(shift):+.3f}, max {max(shift):+.3f} ns")
    out.append("")

    late_count = max(1, int(len(pins) * LATE_SHARE))
    late = sorted(pins, key=lambda pin: final_registers[pin][0], reverse=True)[:late_count]
    gained = defaultdict(list)
    for pin in late:
        for net in final_registers[pin][1]:
            if net in tree and net in final:
                gained[net].append(pin)
    out.append(f"Nets on the clock paths of the latest {late_count} registers (final), "
               f"by stage delay gained from tree stage to final")
    out.append(f"{'net':<40} {'class':<13} {'late regs':>9} {'span um':>8} {'routed um':>10} "
               f"{'stage tree':>10} {'stage final':>11} {'gain':>7}  layers")
    ranked = sorted(gained, key=lambda net: stage(final[net]) - stage(tree[net]), reverse=True)
    for net in ranked[:20]:
        routed = sum(lengths[net].values())
        mix = ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(lengths[net].items()))
        out.append(f"{net:<40} {final[net]['class']:<13} {len(gained[net]):>9} {final[net]['span_um']:>8.0f} "
                   f"{routed:>10.0f} {stage(tree[net]):>10.3f} {stage(final[net]):>11.3f} "
                   f"{stage(final[net]) - stage(tree[net]):>+7.3f}  {mix}")
    out.append("")

    out.append("Latest registers (final) and their arrival at the tree stage")
    for pin in late[:10]:
        out.append(f"  {pin:<60} tree {tree_registers[pin][0]:.3f}  final {final_registers[pin][0]:.3f}")

    with open(output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
