#!/usr/bin/env python3
# ============================================================================
# clock_activity.py : clocked cycles against loading cycles, by clock gate
# ============================================================================
# For every clock gate of the final netlist and every group of free-running
# registers, the fraction of the workload's clock cycles in which its
# registers are clocked, against the fraction in which at least one of them
# takes a new value, with the power of the registers, of the gate and of the
# tree cells behind it.
#
# Inputs:
#   netlist   the final layout's Verilog netlist (flat)
#   vcd       a workload run of that netlist, dumping at least the clock
#             ports, every gate's output net and every register's Q net
#   power     per-instance power of the sign-off power check (instances.tsv)
#
# The estimate of what an exact enable would save takes the registers' and
# the gated tree's power as proportional to the cycles in which they are
# clocked: saving = (registers + tree behind the gate) x (1 - loading /
# clocked). It is an estimate made before any change, and it leaves out the
# data-dependent part of the registers' internal power.

import argparse
import collections
import re
import sys

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"sg13g2_\w*lgcp_")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def parse_netlist(path):
    text = open(path).read()
    instances = {}
    inst_re = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in inst_re.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_re.findall(body)}
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"clock_activity: FAIL, no instance read from {path}")
    return instances


def trace_clocks(instances):
    """Each register's clock, gate (or None) and each tree cell's gate."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))
    flop_of = {}      # flop -> (clock, gate)
    cell_of = {}      # tree cell -> (clock, gate)
    gate_out = {}     # gate -> its output net
    macro_of = {}
    level_of = {}     # tree cell -> cells from the port to it, itself included
    sinks_of = collections.Counter()   # tree cell -> registers and macros it drives
    for clock in ("clk", "hclk"):
        queue = collections.deque([(clock, None, 0, None)])
        seen = {clock}
        while queue:
            net, gate, depth, driver = queue.popleft()
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if FLOP.match(master) and pin == "CLK":
                    flop_of[name] = (clock, gate)
                    if driver:
                        sinks_of[driver] += 1
                    continue
                if master.startswith("RM_"):
                    macro_of[name] = (clock, gate)
                    if driver:
                        sinks_of[driver] += 1
                    continue
                if GATE.match(master) and pin == "CLK":
                    next_gate = name
                    gate_out[name] = pins["GCLK"]
                elif REPEATER.match(master):
                    next_gate = gate
                else:
                    continue
                cell_of[name] = (clock, gate if next_gate == gate else None)
                level_of[name] = depth + 1
                for out in OUTPUT_PINS:
                    nxt = pins.get(out)
                    if nxt and nxt not in seen:
                        seen.add(nxt)
                        queue.append((nxt, next_gate, depth + 1, name))
    trace_clocks.level_of = level_of
    trace_clocks.sinks_of = sinks_of
    return flop_of, cell_of, gate_out, macro_of


def register_group(flop):
    """A free-running register's group: its name without bit and cell suffix."""
    base = flop.split("$")[0]
    base = re.sub(r"(\[\d+\])+$", "", base)
    if base.startswith("spare_"):
        return "spare registers"
    return base


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"clock_activity: FAIL, unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = tuple(float(x) for x in fields[2:6])
    return power


def read_vcd(path, wanted_nets, clocks):
    """Rising edges of each wanted net, and for each net the set of cycles
    of each clock in which it changed."""
    ids = collections.defaultdict(list)
    depth = []
    in_dut = False
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                depth.append(line.split()[2])
                continue
            if line.startswith("$upscope"):
                depth.pop()
                continue
            if line.startswith("$var"):
                parts = line.split()
                ident, name = parts[3], parts[4].lstrip("\\")
                if int(parts[2]) == 1 and name in wanted_nets:
                    ids[ident].append(name)
                continue
            if line.startswith("$enddefinitions"):
                break
        missing = wanted_nets - {n for names in ids.values() for n in names}
        if missing:
            sys.exit(f"clock_activity: FAIL, {len(missing)} nets missing from {path}, such as "
                     f"{sorted(missing)[:3]}")
        clock_ids = {}
        for ident, names in ids.items():
            for name in names:
                if name in clocks:
                    clock_ids[ident] = name
        value = {}
        rises = collections.Counter()
        cycle = {clock: 0 for clocks_name in [clocks] for clock in clocks}
        changed = collections.defaultdict(set)   # net -> cycles of clk (and hclk) it changed in
        pending = []
        end_time = 0
        for line in vcd:
            char = line[0]
            if char == "#":
                for ident, new in pending:
                    for name in ids[ident]:
                        changed[name].add(cycle_snapshot(cycle, name))
                pending = []
                end_time = int(line[1:])
                continue
            if char in "01xzXZ":
                new, ident = char, line[1:].strip()
            elif char == "b":
                continue
            else:
                continue
            if ident not in ids:
                continue
            old = value.get(ident)
            value[ident] = new
            if old is None:
                continue
            if old == "0" and new == "1":
                for name in ids[ident]:
                    rises[name] += 1
                if ident in clock_ids:
                    cycle[clock_ids[ident]] += 1
            if old != new and ident not in clock_ids:
                pending.append((ident, new))
        for ident, new in pending:
            for name in ids[ident]:
                changed[name].add(cycle_snapshot(cycle, name))
    return rises, changed, end_time


def cycle_snapshot(cycle, name):
    return (cycle["clk"], cycle["hclk"])


WRAPPER = """\
// Generated by scripts/clock_activity.py for {netlist}
`timescale 1ns/1ps

module clock_activity_top;
  thebe_fbc_tb tb ();

  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, clock_activity_top.tb.dut);
  end
endmodule
"""


def prepare(argv):
    """Write the file list and the wrapper that dumps the workload run of a
    netlist: the kit's cell models, the SRAM models, the netlist and the
    testbench."""
    parser = argparse.ArgumentParser(description="Workload run of a netlist with a VCD.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--sram", action="append", default=[])
    args = parser.parse_args(argv)
    import os
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    models = [f"{pdk}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{pdk}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{pdk}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [f"{pdk}/sg13g2_sram/verilog/{name}.v" for name in args.sram]
    sources = [os.path.abspath(args.netlist), os.path.abspath(f"{args.tb}/fbc_reference_model.sv"),
               os.path.abspath(f"{args.tb}/thebe_fbc_tb.sv")]
    for path in models + sources:
        if not os.path.isfile(path):
            sys.exit(f"clock_activity: FAIL, missing {path}")
    os.makedirs(args.out, exist_ok=True)
    wrapper = os.path.join(os.path.abspath(args.out), "clock_activity_top.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER.format(netlist=args.netlist, vcd=os.path.join(os.path.abspath(args.out), "workload.vcd")))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in models + sources + [wrapper]:
            out.write(path + "\n")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "prepare":
        prepare(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("power")
    parser.add_argument("--title", default="")
    parser.add_argument("--tsv", help="write one row per group here")
    args = parser.parse_args()

    instances = parse_netlist(args.netlist)
    flop_of, cell_of, gate_out, macro_of = trace_clocks(instances)
    power = read_power(args.power)

    groups = collections.OrderedDict()   # key -> dict
    for flop, (clock, gate) in sorted(flop_of.items()):
        key = gate if gate else register_group(flop)
        group = groups.setdefault(key, {"clock": clock, "gate": gate, "flops": [], "cells": [],
                                        "names": collections.Counter()})
        group["flops"].append(flop)
        group["names"][register_group(flop)] += 1
    for cell, (clock, gate) in cell_of.items():
        if gate:
            groups.setdefault(gate, {"clock": clock, "gate": gate, "flops": [], "cells": [],
                                     "names": collections.Counter()})["cells"].append(cell)
    free_tree = [c for c, (clock, gate) in cell_of.items() if not gate and not GATE.match(instances[c][0])]

    q_nets = {}
    for flop in flop_of:
        net = instances[flop][1].get("Q")
        if net:
            q_nets[flop] = net
    wanted = set(q_nets.values()) | set(gate_out.values()) | {"clk", "hclk"}
    rises, changed, end_time = read_vcd(args.vcd, wanted, {"clk", "hclk"})
    cycles = {"clk": rises["clk"], "hclk": rises["hclk"]}
    if cycles["clk"] == 0:
        sys.exit("clock_activity: FAIL, clk never rose in the VCD")

    def group_power(names):
        total = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            if name not in power:
                sys.exit(f"clock_activity: FAIL, {name} has no power in {args.power}")
            for i, value in enumerate(power[name]):
                total[i] += value
        return total

    rows = []
    for key, group in groups.items():
        clock = group["clock"]
        index = 0 if clock == "clk" else 1
        if group["gate"]:
            clocked = rises[gate_out[group["gate"]]]
        else:
            clocked = cycles[clock]
        loading = set()
        for flop in group["flops"]:
            net = q_nets.get(flop)
            if net:
                loading |= {c[index] for c in changed.get(net, ())}
        loading.discard(0)
        flop_power = group_power(group["flops"])
        tree_power = group_power(group["cells"] + ([group["gate"]] if group["gate"] else []))
        total = flop_power[3] + tree_power[3]
        clocked_frac = clocked / cycles[clock]
        loading_frac = len(loading) / cycles[clock]
        saving = 0.0
        if clocked > 0:
            saving = (flop_power[0] + tree_power[3]) * max(0.0, 1 - len(loading) / clocked)
        top = ", ".join(f"{n} ({c})" for n, c in group["names"].most_common(2))
        if len(group["names"]) > 2:
            top += f", {len(group['names']) - 2} more"
        rows.append((saving, key, clock, len(group["flops"]), len(group["cells"]), clocked_frac,
                     loading_frac, flop_power[3], tree_power[3], total, top, group["gate"] is not None))

    rows.sort(key=lambda r: -r[0])
    print(f"Clocked and loading cycles on the workload{(' of ' + args.title) if args.title else ''}, "
          "written by scripts/clock_activity.py")
    print(f"Netlist: {args.netlist}")
    print(f"Workload: {cycles['clk']} clk cycles and {cycles['hclk']} hclk cycles in {end_time / 1e6:.1f} us")
    print("clocked: cycles in which the registers get a clock edge; loading: cycles in which at least")
    print("one of them takes a new value; saving: (registers' internal + tree) x (1 - loading/clocked)")
    print()
    header = (f"{'group':34s} {'clk':4s} {'regs':>5s} {'tree':>4s} {'clocked':>7s} {'loading':>7s} "
              f"{'regs mW':>8s} {'tree mW':>8s} {'saving mW':>9s}  registers")
    print(header)
    sums = collections.Counter()
    for (saving, key, clock, regs, cells, cf, lf, fp, tp, total, top, gated) in rows:
        label = key if gated else "free: " + key
        print(f"{label[:34]:34s} {clock:4s} {regs:5d} {cells:4d} {cf:7.3f} {lf:7.3f} "
              f"{fp * 1e3:8.3f} {tp * 1e3:8.3f} {saving * 1e3:9.3f}  {top}")
        kind = "gated" if gated else "free"
        sums[kind + " regs"] += regs
        sums[kind + " mW"] += total * 1e3
        sums[kind + " saving"] += saving * 1e3
    tree_above = group_power(free_tree)
    print()
    print("Clock tree by level (cells from the port, gates included), clk and hclk together")
    print(f"{'level':>5s} {'ahead':>6s} {'mW':>7s} {'behind':>6s} {'mW':>7s}")
    by_level = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for cell, (clock, gate) in cell_of.items():
        row = by_level[trace_clocks.level_of[cell]]
        index = 2 if gate else 0
        row[index] += 1
        row[index + 1] += group_power([cell])[3] * 1e3
    for level in sorted(by_level):
        ahead, ahead_mw, behind, behind_mw = by_level[level]
        print(f"{level:5d} {ahead:6d} {ahead_mw:7.3f} {behind:6d} {behind_mw:7.3f}")
    print()
    print("Tree cells that drive registers or SRAMs, by their count of such loads and by master")
    fanout = collections.Counter(trace_clocks.sinks_of.values())
    print("loads: " + ", ".join(f"{n} ({fanout[n]})" for n in sorted(fanout)))
    masters = collections.Counter(instances[c][0] for c in trace_clocks.sinks_of)
    print("masters: " + ", ".join(f"{m.replace('sg13g2_', '')} ({n})" for m, n in masters.most_common()))
    print()
    for kind in ("gated", "free"):
        print(f"{kind:6s} groups: {sums[kind + ' regs']:5d} registers, {sums[kind + ' mW']:7.3f} mW with "
              f"their trees, estimated saving {sums[kind + ' saving']:6.3f} mW")
    print(f"tree cells ahead of the gates and the free-running registers: {len(free_tree)}, "
          f"{tree_above[3] * 1e3:.3f} mW")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("group\tclock\tgated\tregisters\ttree_cells\tclocked\tloading\tregisters_mw\t"
                      "tree_mw\tsaving_mw\tnames\n")
            for (saving, key, clock, regs, cells, cf, lf, fp, tp, total, top, gated) in rows:
                out.write(f"{key}\t{clock}\t{int(gated)}\t{regs}\t{cells}\t{cf:.4f}\t{lf:.4f}\t"
                          f"{fp * 1e3:.4f}\t{tp * 1e3:.4f}\t{saving * 1e3:.4f}\t{top}\n")


if __name__ == "__main__":
    main()
