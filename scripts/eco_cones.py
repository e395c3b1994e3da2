#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of the registers that a patch changes
# ============================================================================
"""Compares the released and the patched synthesized netlists and writes the
cells that the layout must gain, as Tcl lists for the ECO stage.

usage: eco_cones.py OLD.v NEW.v OUT.tcl REPORT.txt LIBERTY...
"""

import hashlib
import re
import sys
from collections import defaultdict

# Pins that are never copied as data: the clock tree owns them.
CLOCK_PINS = {"CLK", "GATE"}


# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*([^}]*?)direction\s*:\s*\"?(\w+)", body, re.S):
                pins[pin.group(1)] = pin.group(3)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body, re.S):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential or "RM_" in name}
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[(),.;=]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output"):
                names = [t for t in tokens[1:] if not t.startswith("[")]
                bus = next((t for t in tokens[1:] if re.match(r"\[\d+:\d+\]", t)), None)
                target = self.inputs if head == "input" else self.outputs
                for name in names:
                    if bus:
                        high, low = map(int, bus[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{net_name(name)}[{bit}]")
                    else:
                        target.add(net_name(name))
            elif head == "wire":
                continue
            elif head == "assign":
                self.aliases[net_name(tokens[1])] = net_name(tokens[3])
            else:
                master = head
                inst = net_name(tokens[1])
                pins = {}
                index = 2
                while index < len(tokens):
                    if tokens[index] == "." and index + 3 < len(tokens):
                        pin = tokens[index + 1]
                        if tokens[index + 3] == ")":
                            pins[pin] = None
                            index += 4
                            continue
                        pins[pin] = net_name(tokens[index + 3])
                        index += 5
                        continue
                    index += 1
                self.cells[inst] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def build_maps(netlist, library):
    drivers = {}
    loads = defaultdict(list)
    for inst, (master, pins) in netlist.cells.items():
        directions = library[master]["pins"]
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.resolve(net)
            if directions.get(pin) == "output":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return drivers, loads


# ----------------------------------------------------------------------------
# Structural signature of a net
# ----------------------------------------------------------------------------

class Signatures:
    """A net's signature names its driving cell and the signatures of that
    cell's inputs, down to registers, ports and constants. Buffers are
    transparent, so a net and its buffered copies match."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers, self.loads = build_maps(netlist, library)
        self.memo = {}

    def of(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            missing = [n for n in self.inputs_of(top) if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[top] = self.compute(top)
            stack.pop()
        return self.memo[net]

    def inputs_of(self, net):
        if re.match(r"\d+'", net) or net in self.netlist.inputs or net not in self.drivers:
            return []
        inst, pin = self.drivers[net]
        master, pins = self.netlist.cells[inst]
        if self.library[master]["sequential"]:
            return []
        return [self.netlist.resolve(n) for p, n in sorted(pins.items())
                if n is not None and self.library[master]["pins"].get(p) == "input"]

    def compute(self, net):
        if re.match(r"\d+'", net):
            key = ("const", net)
        elif net in self.netlist.inputs:
            key = ("port", net)
        elif net not in self.drivers:
            key = ("undriven", net)
        else:
            inst, pin = self.drivers[net]
            master, pins = self.netlist.cells[inst]
            if self.library[master]["sequential"]:
                key = ("reg", inst, pin)
            elif master.startswith("sg13g2_buf_"):
                return self.memo[self.netlist.resolve(pins["A"])]
            else:
                function = re.sub(r"_\d+$", "", master)
                inputs = tuple((p, self.memo[self.netlist.resolve(n)]) for p, n in sorted(pins.items())
                               if n is not None and self.library[master]["pins"].get(p) == "input")
                key = (function, pin, inputs)
        return hashlib.sha1(repr(key).encode()).hexdigest()


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    old_path, new_path, out_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    old = Netlist(old_path)
    new = Netlist(new_path)
    for netlist in (old, new):
        unknown = {m for m, _ in netlist.cells.values()} - set(library)
        if unknown:
            sys.exit(f"eco_cones: cells without Liberty: {sorted(unknown)}")
    old_sig = Signatures(old, library)
    new_sig = Signatures(new, library)

    def registers(netlist):
        return {i for i, (m, _) in netlist.cells.items()
                if library[m]["sequential"] and not m.startswith("RM_") and "GATE" not in library[m]["pins"]}

    # Clock gates are numbered anew by each synthesis run and are matched by
    # what they gate, so only their count is compared.
    def gate_count(netlist):
        return sum(1 for m, _ in netlist.cells.values() if "GATE" in library[m]["pins"])

    old_registers = registers(old)
    new_registers = registers(new)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        sys.exit(f"eco_cones: the patch removes registers, which this stage does not handle: {removed[:10]}")

    # Old nets by signature, so that the patch reuses every net that the
    # layout already has.
    old_by_signature = defaultdict(list)
    for net in list(old_sig.drivers) + sorted(old.inputs):
        old_by_signature[old_sig.of(net)].append(net)

    # A register is changed when it is new or when its data cone reaches a
    # new register. Registers whose cones were only mapped differently are
    # counted for the report and left as they are.
    def cone_reaches(inst, targets):
        master, pins = new.cells[inst]
        queue = [new.resolve(n) for p, n in pins.items()
                 if n is not None and p not in CLOCK_PINS and library[master]["pins"].get(p) == "input"]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new_sig.drivers.get(net)
            if driver is None:
                continue
            cell, pin = driver
            cell_master, cell_pins = new.cells[cell]
            if library[cell_master]["sequential"]:
                if cell in targets:
                    return True
                continue
            queue.extend(new.resolve(n) for p, n in cell_pins.items()
                         if n is not None and library[cell_master]["pins"].get(p) == "input")
        return False

    added_set = set(added)
    changed = [r for r in sorted(old_registers) if cone_reaches(r, added_set)]
    remapped = 0
    for inst in sorted(old_registers):
        old_pins = old.cells[inst][1]
        new_pins = new.cells[inst][1]
        for pin, net in new_pins.items():
            if pin in CLOCK_PINS or net is None or library[new.cells[inst][0]]["pins"].get(pin) != "input":
                continue
            if old_pins.get(pin) is None or old_sig.of(old_pins[pin]) != new_sig.of(net):
                if inst not in changed:
                    remapped += 1
                break

    # Copy each target pin's cone down to nets that the layout has.
    cells = {}
    boundary = {}
    new_nets = set()

    def reference(net):
        net = new.resolve(net)
        if re.match(r"\d+'", net):
            sys.exit(f"eco_cones: constant {net} on a cone pin; synthesis ties pins with cells")
        driver = new_sig.drivers.get(net)
        if driver is not None:
            inst, _ = driver
            master = new.cells[inst][0]
            if inst in added_set:
                new_nets.add(net)
                return f"new:{net}"
            if master.startswith("sg13g2_tie"):
                copy_cell(inst)
                new_nets.add(net)
                return f"new:{net}"
        signature = new_sig.of(net)
        if signature in old_by_signature:
            boundary[net] = old_by_signature[signature]
            return f"old:{net}"
        if net in new.inputs:
            boundary[net] = [net]
            return f"old:{net}"
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver and no match in the released netlist")
        inst, _ = driver
        if library[new.cells[inst][0]]["sequential"]:
            sys.exit(f"eco_cones: register {inst} feeds the patch but is neither new nor released")
        copy_cell(inst)
        new_nets.add(net)
        return f"new:{net}"

    def copy_cell(inst):
        if inst in cells:
            return
        master, pins = new.cells[inst]
        cells[inst] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if library[master]["pins"].get(pin) == "output":
                net = new.resolve(net)
                new_nets.add(net)
                connections.append((pin, f"new:{net}"))
            else:
                connections.append((pin, reference(net)))
        cells[inst] = (master, connections)

    register_pins = []
    clocks = {}
    for inst in added + changed:
        master, pins = new.cells[inst]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            direction = library[master]["pins"].get(pin)
            if pin in CLOCK_PINS:
                root = new.resolve(net)
                if root not in new.inputs:
                    sys.exit(f"eco_cones: {inst} is clocked by {root}, not by a clock port")
                clocks[inst] = root
                continue
            if direction == "output":
                new_nets.add(new.resolve(net))
                register_pins.append((inst, pin, f"new:{new.resolve(net)}"))
            elif inst in added_set or direction == "input":
                register_pins.append((inst, pin, reference(net)))

    # Output nets of changed registers already exist in the layout.
    for index, (inst, pin, ref) in enumerate(register_pins):
        if inst not in added_set and ref.startswith("new:") and pin in ("Q", "Q_N"):
            register_pins[index] = (inst, pin, None)
    register_pins = [r for r in register_pins if r[2] is not None]

    def tcl(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the released and the patched netlists. Do not edit.\n")
        out.write("set eco_new_registers {\n")
        for inst in added:
            out.write(f"  {{{tcl(inst)} {new.cells[inst][0]} {clocks[inst]}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for inst in changed:
            out.write(f"  {tcl(inst)}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for inst, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{{{pin} {tcl(ref)}}}" for pin, ref in connections)
            out.write(f"  {{{tcl(inst)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_register_pins {\n")
        for inst, pin, ref in register_pins:
            out.write(f"  {{{tcl(inst)} {pin} {tcl(ref)}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, names in sorted(boundary.items()):
            candidates = []
            for name in names:
                driver = old_sig.drivers.get(name)
                candidates.append(f"{{{tcl(name)} {tcl(driver[0]) if driver else '{}'} {driver[1] if driver else '{}'}}}")
            out.write(f"  {{{tcl('old:' + net)} {{{' '.join(candidates)}}}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    with open(report_path, "w") as report:
        report.write("ECO cones: released and patched netlists\n\n")
        report.write(f"registers, released       {len(old_registers)}\n")
        report.write(f"registers, patched        {len(new_registers)}\n")
        report.write(f"new registers             {len(added)}\n")
        report.write(f"changed registers         {len(changed)}\n")
        report.write(f"remapped, left as they are {remapped}\n")
        report.write(f"clock gates, released     {gate_count(old)}\n")
        report.write(f"clock gates, patched      {gate_count(new)}\n")
        report.write(f"cone cells copied         {len(cells)}\n")
        report.write(f"boundary nets reused      {len(boundary)}\n")
        report.write(f"new nets                  {len(new_nets)}\n\n")
        report.write("new registers:\n")
        for inst in added:
            report.write(f"  {inst} {new.cells[inst][0]} on {clocks[inst]}\n")
        report.write("changed registers:\n")
        for inst in changed:
            report.write(f"  {inst}\n")
        report.write("cone cells by master:\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:24s} {count}\n")
    print(open(report_path).read())


if __name__ == "__main__":
    main()
