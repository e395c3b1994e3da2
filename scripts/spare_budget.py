#!/usr/bin/env python3
# ============================================================================
# spare_budget.py : longest wire that each spare master may drive
# ============================================================================
"""Derives, from the slow-corner Liberty, the longest routed wire that each
master of the spare mix may drive on a clk path and on an hclk path
(Thebe-FBC Specification, section 15.6), and writes it as a table and as a
Tcl dictionary for the metal-only stage.

usage: spare_budget.py LIBERTY OUT.tcl [CLK_PERIOD CLK_BAR] > TABLE.txt

The clk period and path-group bar default to the 140 MHz grade's.
"""

import bisect
import re
import sys

# ----------------------------------------------------------------------------
# Budget inputs
# ----------------------------------------------------------------------------

MASTERS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_nor3_1",
           "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_a22oi_1",
           "sg13g2_xnor2_1", "sg13g2_buf_2", "sg13g2_dlygate4sd3_1", "sg13g2_sdfrbpq_1"]
REGISTER = "sg13g2_sdfrbpq_1"

# Metal3 has the most capacitance of the signal layers (platform RC file,
# 1.828e-4 pF/um), and sign-off derates nets by 5%.
WIRE_PF_PER_UM = 1.828e-4 * 1.05
CELL_DERATE = 1.05

# Each stage drives two spare inputs besides its wire.
LOADS_PER_STAGE = 2

# The longest chain of spares between registers that a patch may build, from
# the trial of run record 11 (ten spare gates on the AHB read).
STAGES = 10

# Output edge at most 1.0 ns, below the trial's 1.3 ns.
SLEW_LIMIT = 1.0

# The register's clock-to-output is taken at the tree's largest leaf edge,
# and its setup at the sharpest clock edge of its table, each the worse case.
CLOCK_SLEW = 0.15
SHARP_CLOCK = 0.0186

# Path budgets at the slow corner (ns): period, external input delay,
# setup uncertainty and the path-group bar of section 9.7. The clk paths
# that start at the pixel and frame-memory inputs have far less than those
# from a register, and their figures are given apart.
DOMAINS = {
    "clk":    {"period": 7.143, "input": 0.0, "uncertainty": 0.25, "bar": 0.36},
    "hclk":   {"period": 20.0,  "input": 9.0, "uncertainty": 0.6,  "bar": 0.42},
    "clk_pix": {"period": 7.143, "input": 3.3, "uncertainty": 0.25, "bar": 0.36},
    "clk_fm": {"period": 7.143, "input": 4.2, "uncertainty": 0.25, "bar": 0.36},
}


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def cell_body(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        sys.exit(f"spare_budget: {name} is not in the Liberty file")
    depth = 1
    index = match.end()
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[match.end():index]


def block_after(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


class Table:
    def __init__(self, body):
        self.slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
        self.loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        width = len(self.loads)
        self.values = [values[i * width:(i + 1) * width] for i in range(len(self.slews))]

    def at(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            return index - 1, index
        i0, i1 = bracket(self.slews, slew)
        j0, j1 = bracket(self.loads, load)
        s = (slew - self.slews[i0]) / (self.slews[i1] - self.slews[i0])
        t = (load - self.loads[j0]) / (self.loads[j1] - self.loads[j0])
        low = self.values[i0][j0] + t * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + t * (self.values[i1][j1] - self.values[i1][j0])
        return low + s * (high - low)


def read_master(text, name):
    body = cell_body(text, name)
    arcs = []
    capacitances = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = block_after(body, pin.end())
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
        if direction == "input":
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE-]+)", pin_body)
            if capacitance and pin.group(1) not in ("CLK", "RESET_B", "SCE", "SCD"):
                capacitances.append(float(capacitance.group(1)))
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = block_after(pin_body, timing.end())
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing_body)
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing_body).group(1)
            if kind and kind.group(1) not in ("combinational", "rising_edge"):
                continue
            if name == REGISTER and related != "CLK":
                continue
            tables = {}
            for key in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                found = re.search(r"\b" + key + r"\s*\([^)]*\)\s*\{", timing_body)
                if found:
                    tables[key] = Table(block_after(timing_body, found.end()))
            arcs.append(tables)
    return arcs, capacitances


# ----------------------------------------------------------------------------
# A chain of equal stages
# ----------------------------------------------------------------------------

def stage(arcs, input_slew, load):
    delay = 0.0
    slew = 0.0
    for tables in arcs:
        for edge in ("rise", "fall"):
            if f"cell_{edge}" in tables:
                delay = max(delay, tables[f"cell_{edge}"].at(input_slew, load))
                slew = max(slew, tables[f"{edge}_transition"].at(input_slew, load))
    return delay * CELL_DERATE, slew


def chain(arcs, load, register):
    """Delay and edge of one stage in a chain of equal stages, or of a
    register clocked with the tree's edge."""
    if register:
        return stage(arcs, CLOCK_SLEW, load)
    slew = 0.1
    for _ in range(50):
        delay, slew = stage(arcs, slew, load)
    return delay, slew


def longest_wire(arcs, pin_load, budget, register, delay_cell):
    # A delay cell is used where hold needs its delay, so only its edge is
    # held to the limit.
    def fits(length):
        delay, slew = chain(arcs, pin_load + WIRE_PF_PER_UM * length, register)
        return (delay_cell or delay <= budget) and slew <= SLEW_LIMIT
    if not fits(0.0):
        return 0.0
    low, high = 0.0, 3000.0
    if fits(high):
        return high
    for _ in range(40):
        middle = (low + high) / 2
        if fits(middle):
            low = middle
        else:
            high = middle
    return low


def register_overhead(text):
    """Clock-to-output of the register at its own small load, and its
    largest setup time for a data edge at the limit."""
    arcs, _ = read_master(text, REGISTER)
    clock_to_output, _ = stage(arcs, CLOCK_SLEW, 0.01)
    body = cell_body(text, REGISTER)
    setup = 0.0
    for pin in re.finditer(r"\bpin\s*\(\s*\"?D\"?\s*\)\s*\{", body):
        pin_body = block_after(body, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = block_after(pin_body, timing.end())
            if re.search(r"timing_type\s*:\s*\"?setup_rising", timing_body):
                for key in ("rise_constraint", "fall_constraint"):
                    found = re.search(r"\b" + key + r"\s*\([^)]*\)\s*\{", timing_body)
                    if found:
                        setup = max(setup, Table(block_after(timing_body, found.end())).at(SLEW_LIMIT, SHARP_CLOCK))
    return clock_to_output, setup


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    liberty, out_path = sys.argv[1:3]
    if len(sys.argv) == 5:
        for domain in ("clk", "clk_pix", "clk_fm"):
            DOMAINS[domain]["period"] = float(sys.argv[3])
            DOMAINS[domain]["bar"] = float(sys.argv[4])
    text = open(liberty).read()
    clock_to_output, setup = register_overhead(text)
    budgets = {}
    for domain, figures in DOMAINS.items():
        logic = (figures["period"] - figures["input"] - figures["uncertainty"] - figures["bar"]
                 - setup - (clock_to_output if figures["input"] == 0.0 else 0.0))
        budgets[domain] = logic / STAGES

    masters = {name: read_master(text, name) for name in MASTERS}
    largest_input = max(c for _, capacitances in masters.values() for c in capacitances)
    pin_load = LOADS_PER_STAGE * largest_input

    print("Spare-path budget, written by scripts/spare_budget.py from the slow-corner Liberty")
    print()
    print(f"register clock-to-output      {clock_to_output:.3f} ns")
    print(f"register setup                {setup:.3f} ns")
    print(f"clk period and bar            {DOMAINS['clk']['period']:.3f} ns, {DOMAINS['clk']['bar']:.2f} ns")
    print(f"stages per path               {STAGES}")
    for domain in DOMAINS:
        print(f"stage budget, {domain:7s}         {budgets[domain]:.3f} ns")
    print(f"edge limit                    {SLEW_LIMIT:.3f} ns")
    print(f"wire capacitance              {WIRE_PF_PER_UM * 1000:.4f} fF/um")
    print(f"pin load per stage            {pin_load * 1000:.2f} fF")
    print()
    print(f"{'master':24s} {'clk (um)':>9s} {'hclk (um)':>10s} {'pix (um)':>9s} {'fm (um)':>8s}")
    rows = []
    for name, (arcs, _) in masters.items():
        lengths = {d: longest_wire(arcs, pin_load, budgets[d], name == REGISTER, "dlygate" in name)
                   for d in DOMAINS}
        rows.append((name, lengths))
        print(f"{name:24s} {lengths['clk']:9.0f} {lengths['hclk']:10.0f} "
              f"{lengths['clk_pix']:9.0f} {lengths['clk_fm']:8.0f}")

    with open(out_path, "w") as out:
        out.write("# Generated by scripts/spare_budget.py from the slow-corner Liberty. Do not edit.\n")
        out.write("set spare_wire_budget {\n")
        for name, lengths in rows:
            out.write(f"  {name} {{clk {lengths['clk']:.0f} hclk {lengths['hclk']:.0f} "
                      f"clk_pix {lengths['clk_pix']:.0f} clk_fm {lengths['clk_fm']:.0f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
