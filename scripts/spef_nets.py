#!/usr/bin/env python3
# ============================================================================
# spef_nets.py : nets whose parasitics leave a pin unjoined
# ============================================================================
"""Every net of a SPEF file with two or more connections must join them all
through its resistors. Prints the nets that do not and exits 1 if any."""

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def check(path):
    names = {}
    nets = 0
    broken = []
    section = None
    net = None
    pins = []
    parent = {}

    def close():
        if net is None or len(pins) < 2:
            return
        roots = {find(parent, pin) for pin in pins}
        if len(roots) > 1:
            broken.append((names.get(net, net), len(pins), len(roots)))

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
                continue
            if head == "*D_NET":
                close()
                nets += 1
                net = words[1]
                pins = []
                parent = {}
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                close()
                net = None
                section = None
            elif section == "*CONN" and head in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                parent[find(parent, words[1])] = find(parent, words[2])

    if section == "names" or nets == 0:
        raise SystemExit(f"{path}: no net found")
    return nets, broken


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: spef_nets.py FILE.spef")
    nets, broken = check(sys.argv[1])
    for name, pins, parts in broken:
        print(f"FAIL {name}: {pins} connections in {parts} parts")
    verdict = "PASS" if not broken else "FAIL"
    print(f"{verdict}: {nets} nets of {sys.argv[1]}, {len(broken)} with connections that no resistor joins")
    sys.exit(0 if not broken else 1)


if __name__ == "__main__":
    main()
