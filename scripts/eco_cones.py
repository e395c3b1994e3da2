#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed cones between two synthesized netlists
# ============================================================================
"""Compares the released and the patched synthesized netlists by function
and writes the gates that the layout must gain, as Tcl lists for the
metal-only stage, with a report.

usage: eco_cones.py OLD.v NEW.v OUT.tcl REPORT.txt LIBERTY...
"""

import hashlib
import re
import sys
from collections import defaultdict

# Pins that are never copied as data: the clock tree owns them.
CLOCK_PINS = {"CLK", "GATE"}

# Registers are compared on random patterns. A net that the copy reuses is
# also compared over all values of its inputs where it has few enough.
PATTERN_BITS = 65536
EXHAUSTIVE_INPUTS = 20


# ----------------------------------------------------------------------------
# Liberty: pins, functions and sequential cells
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
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():body.find("}", pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body, re.S):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*\(", body))
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential or "RM_" in name}
    return cells


def compile_function(text):
    """Turns a Liberty function (!, *, +, ^, parentheses, 0, 1) into a
    function of a pin-value dictionary and an all-ones mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda v, m: m ^ inner(v, m)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token == "0":
            return lambda v, m: 0
        if token == "1":
            return lambda v, m: m
        return lambda v, m, name=token: v[name]

    def term():
        left = primary()
        while peek() in ("*", "^"):
            operator = take()
            right = primary()
            if operator == "*":
                left = (lambda a, b: lambda v, m: a(v, m) & b(v, m))(left, right)
            else:
                left = (lambda a, b: lambda v, m: a(v, m) ^ b(v, m))(left, right)
        return left

    def expression():
        left = term()
        while peek() == "+":
            take()
            right = term()
            left = (lambda a, b: lambda v, m: a(v, m) | b(v, m))(left, right)
        return left

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return result


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[(),.;=]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.library = library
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
        unknown = {m for m, _ in self.cells.values()} - set(library)
        if unknown:
            sys.exit(f"eco_cones: cells without Liberty: {sorted(unknown)}")
        self.drivers = {}
        self.loads = defaultdict(list)
        for inst, (master, pins) in self.cells.items():
            directions = library[master]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if directions.get(pin) == "output":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_sequential(self, inst):
        return self.library[self.cells[inst][0]]["sequential"]

    def registers(self):
        return {i for i, (m, _) in self.cells.items()
                if self.library[m]["sequential"] and not m.startswith("RM_") and "GATE" not in self.library[m]["pins"]}

    def source_key(self, net):
        """The name under which a net is a free input of the logic: a port, a
        pin of a register or macro, a constant, or None for a gate's output."""
        net = self.resolve(net)
        if re.match(r"\d+'", net):
            return ("const", 0 if set(net.split("'")[1][1:]) <= {"0"} else 1)
        if net in self.inputs:
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if self.is_sequential(inst):
            return ("seq", inst, pin)
        return None

    def gate_inputs(self, net):
        inst, _ = self.drivers[self.resolve(net)]
        master, pins = self.cells[inst]
        return [self.resolve(n) for p, n in sorted(pins.items())
                if n is not None and self.library[master]["pins"].get(p) == "input"]


# ----------------------------------------------------------------------------
# Simulation by bit-parallel patterns
# ----------------------------------------------------------------------------

class Simulator:
    """Values of the nets of one netlist for given values of its free
    inputs. A source without a value takes a pattern from its key, which is
    the same in both netlists."""

    def __init__(self, netlist, bits, fixed=None):
        self.netlist = netlist
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.fixed = fixed or {}
        self.values = {}
        self.compiled = {}

    def source_value(self, key):
        if key in self.fixed:
            return self.fixed[key]
        if key[0] == "const":
            return self.mask if key[1] else 0
        digest = hashlib.shake_256(repr(key).encode()).digest(self.bits // 8)
        return int.from_bytes(digest, "little") & self.mask

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.netlist.source_key(top)
            if key is not None:
                self.values[top] = self.source_value(key)
                stack.pop()
                continue
            missing = [n for n in self.netlist.gate_inputs(top) if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = self.evaluate(top)
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        inst, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[inst]
        function = self.netlist.library[master]["functions"].get(pin)
        if function is None:
            sys.exit(f"eco_cones: {master}/{pin} has no function")
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile_function(function)
        values = {p: self.values[self.netlist.resolve(n)] for p, n in pins.items()
                  if n is not None and self.netlist.library[master]["pins"].get(p) == "input"}
        return self.compiled[(master, pin)](values, self.mask)


def support(netlist, net, memo):
    """Free inputs that a net depends on."""
    net = netlist.resolve(net)
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        key = netlist.source_key(top)
        if key is not None:
            memo[top] = frozenset() if key[0] == "const" else frozenset([key])
            stack.pop()
            continue
        missing = [n for n in netlist.gate_inputs(top) if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = frozenset()
        for n in netlist.gate_inputs(top):
            result |= memo[n]
        memo[top] = result
        stack.pop()
    return memo[net]


def exhaustive_patterns(keys):
    """All value combinations of the keys, one bit position each."""
    count = len(keys)
    bits = 1 << count
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        block = 1 << index
        word = 0
        for start in range(block, bits, 2 * block):
            word |= ((1 << block) - 1) << start
        patterns[key] = word
    return patterns, max(bits, 1)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    old_path, new_path, out_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)

    old_registers = old.registers()
    new_registers = new.registers()
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)[:10]
        removed = sorted(old_registers - new_registers)[:10]
        sys.exit(f"eco_cones: the register sets differ (added {added}, removed {removed}); "
                 "a new register takes a spare register, which this stage does not map")

    old_sim = Simulator(old, PATTERN_BITS)
    new_sim = Simulator(new, PATTERN_BITS)
    old_support = {}
    new_support = {}

    # A register is changed when the function of one of its data pins is.
    def data_pins(netlist, inst):
        master, pins = netlist.cells[inst]
        return {p: netlist.resolve(n) for p, n in pins.items()
                if n is not None and p not in CLOCK_PINS and library[master]["pins"].get(p) == "input"}

    def same_pattern(old_net, new_net):
        return old_sim.value(old_net) == new_sim.value(new_net)

    def same_function(old_net, new_net):
        if not same_pattern(old_net, new_net):
            return False
        keys = support(old, old_net, old_support) | support(new, new_net, new_support)
        if len(keys) > EXHAUSTIVE_INPUTS:
            return True
        patterns, bits = exhaustive_patterns(keys)
        return Simulator(old, bits, patterns).value(old_net) == Simulator(new, bits, patterns).value(new_net)

    changed = []
    for inst in sorted(old_registers):
        old_pins = data_pins(old, inst)
        new_pins = data_pins(new, inst)
        for pin, net in sorted(new_pins.items()):
            if pin not in old_pins or not same_pattern(old_pins[pin], net):
                changed.append((inst, pin))
    for inst, (master, pins) in new.cells.items():
        if master.startswith("RM_"):
            for pin, net in data_pins(new, inst).items():
                if not same_pattern(data_pins(old, inst)[pin], net):
                    sys.exit(f"eco_cones: the patch changes SRAM pin {inst}/{pin}, which this stage does not handle")
    # Clock gates are numbered anew by each synthesis, so each patched
    # enable must equal some released one.
    def gate_enables(netlist, simulator):
        return {simulator.value(netlist.resolve(pins["GATE"]))
                for m, pins in netlist.cells.values() if "GATE" in library[m]["pins"] and pins.get("GATE")}
    missing_enables = gate_enables(new, new_sim) - gate_enables(old, old_sim)
    if missing_enables:
        sys.exit(f"eco_cones: the patch changes {len(missing_enables)} clock-gate enables, which this stage does not handle")
    for port in sorted(new.outputs):
        if port in old.outputs and not same_pattern(port, port):
            sys.exit(f"eco_cones: the patch changes output {port} outside a register, which this stage does not handle")

    # Old nets by their pattern, so that the copy reuses every net that the
    # layout already has, or its complement through one inverter.
    old_by_value = defaultdict(list)
    for net in sorted(old.drivers):
        inst, _ = old.drivers[net]
        if library[old.cells[inst][0]]["sequential"] and old.cells[inst][0].startswith("RM_"):
            continue
        old_by_value[old_sim.value(net)].append(net)
    for net in sorted(old.inputs):
        old_by_value[old_sim.value(net)].append(net)

    def old_match(new_net):
        for candidate in old_by_value.get(new_sim.value(new_net), []):
            if same_function(candidate, new_net):
                return candidate
        return None

    # A copy builds the given patched nets from cells of the patched
    # netlist, down to nets that the released one has.
    def plan_copy(roots):
        cells = {}
        boundary = {}

        def reference(net):
            net = new.resolve(net)
            match = old_match(net)
            if match is not None:
                boundary[net] = match
                return f"old:{match}"
            key = new.source_key(net)
            if key is not None:
                sys.exit(f"eco_cones: source {key} of the patched netlist has no match in the released one")
            copy_cell(new.drivers[net][0])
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
                    connections.append((pin, f"new:{new.resolve(net)}"))
                else:
                    connections.append((pin, reference(net)))
            cells[inst] = (master, connections)

        references = [reference(net) for net in roots]
        return cells, boundary, references

    def cone_nets(netlist, roots):
        nets = set()
        stack = [netlist.resolve(n) for n in roots]
        while stack:
            net = stack.pop()
            if net in nets or netlist.source_key(net) is not None:
                continue
            nets.add(net)
            stack.extend(netlist.gate_inputs(net))
        return nets

    def fanout(netlist, net):
        """Gate nets and register data pins that a net reaches."""
        nets = set()
        pins = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in nets:
                continue
            nets.add(top)
            for inst, pin in netlist.loads.get(top, []):
                master = netlist.cells[inst][0]
                if library[master]["sequential"]:
                    pins.add((inst, pin))
                else:
                    for out_pin, out_net in netlist.cells[inst][1].items():
                        if out_net is not None and library[master]["pins"].get(out_pin) == "output":
                            stack.append(netlist.resolve(out_net))
        return nets, pins

    # A single released net whose driver the patched logic replaces is
    # sought first: the cheapest one that makes every changed pin right and
    # leaves every other pin that it reaches as it was. Otherwise each
    # changed pin takes a copy of its whole patched cone.
    changed_set = set(changed)
    new_roots = [data_pins(new, inst)[pin] for inst, pin in changed]
    old_cone = cone_nets(old, [data_pins(old, inst)[pin] for inst, pin in changed])
    new_cone = cone_nets(new, new_roots)
    best = None
    for old_net in sorted(old_cone):
        reached_nets, reached_pins = fanout(old, old_net)
        if not changed_set <= reached_pins or len(reached_pins) > 64:
            continue
        for new_net in sorted(new_cone):
            for inverted in (False, True):
                trial = Simulator(old, PATTERN_BITS)
                trial.values = {n: v for n, v in old_sim.values.items() if n not in reached_nets}
                forced = new_sim.value(new_net)
                trial.values[old_net] = forced ^ new_sim.mask if inverted else forced
                right = True
                for inst, pin in sorted(reached_pins):
                    wanted = new_sim.value(data_pins(new, inst)[pin]) if (inst, pin) in changed_set \
                        else old_sim.value(data_pins(old, inst)[pin])
                    if trial.value(data_pins(old, inst)[pin]) != wanted:
                        right = False
                        break
                if not right:
                    continue
                cells, boundary, references = plan_copy([new_net])
                cost = len(cells) + (1 if inverted else 0)
                if best is None or cost < best[0]:
                    best = (cost, old_net, new_net, inverted, cells, boundary, references[0])

    drives = []
    if best is not None:
        cost, old_net, new_net, inverted, cells, boundary, source = best
        driver = old.drivers[old_net]
        if inverted:
            inverter = f"eco_inverter_{new_net}"
            cells[inverter] = ("sg13g2_inv_1", [("A", source), ("Y", f"new:{inverter}")])
            source = f"new:{inverter}"
        drives.append(("driver", driver[0], driver[1], source))
        method = f"released net {old_net} driven anew ({'inverted ' if inverted else ''}patched net {new_net})"
    else:
        cells, boundary, references = plan_copy(new_roots)
        for (inst, pin), source in zip(changed, references):
            drives.append(("pin", inst, pin, source))
        method = "whole cones of the changed pins copied"
    new_nets = {ref for _, connections in cells.values() for _, ref in connections if ref.startswith("new:")}

    def tcl(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the released and the patched netlists. Do not edit.\n")
        out.write("set eco_cells {\n")
        for inst, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{{{pin} {tcl(ref)}}}" for pin, ref in connections)
            out.write(f"  {{{tcl(inst)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_drives {\n")
        for kind, inst, pin, ref in drives:
            out.write(f"  {{{kind} {tcl(inst)} {pin} {tcl(ref)}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    with open(report_path, "w") as report:
        report.write("ECO cones: released and patched netlists, compared by function\n\n")
        report.write(f"registers                  {len(old_registers)}\n")
        report.write(f"patterns per net           {PATTERN_BITS} random, all values up to {EXHAUSTIVE_INPUTS} inputs\n")
        report.write(f"changed register pins      {len(changed)}\n")
        report.write(f"method                     {method}\n")
        report.write(f"cone cells copied          {len(cells)}\n")
        report.write(f"released nets reused       {len(set(boundary.values()))}\n")
        report.write(f"new nets                   {len(new_nets)}\n\n")
        report.write("changed register pins:\n")
        for inst, pin in changed:
            report.write(f"  {inst}/{pin}\n")
        report.write("drives (kind, released cell and pin, new source):\n")
        for kind, inst, pin, ref in drives:
            report.write(f"  {kind} {inst}/{pin} <- {ref}\n")
        report.write("cone cells:\n")
        for inst, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{pin}={ref}" for pin, ref in connections)
            report.write(f"  {inst} {master} {pins}\n")
        report.write("cone cells by master:\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:24s} {count}\n")
    print(open(report_path).read())


if __name__ == "__main__":
    main()
