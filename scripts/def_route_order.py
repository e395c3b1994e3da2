#!/usr/bin/env python3
"""Write each routed net of a DEF with its paths in connected order.

The router writes a net's wiring as paths in the order it made them, so a
path may begin at a point that only a later path reaches. OpenROAD's DEF
reader keeps that order, and its extraction then left a tie net of the
derivative in two parts although its wires touch. Each net's paths are
written again breadth first from its first path: a path follows once it
begins on a point of a path before it, a wire or via that ends there is
written from that end, and a path that touches none is written in its
place. Wires, vias and patches stay the
same; the script checks that every net keeps the same shapes and that no
line outside the nets' wiring changes, and fails on any statement it can't
read.

    def_route_order.py IN.def OUT.def
"""

import collections
import re
import sys

# Cut layers of the vias by name prefix, lower and upper routing layer
VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
RECT = r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)"
STATEMENT = re.compile(
    r"^(?P<layer>\S+)\s+(?P<taper>TAPER\s+)?" + POINT +
    r"\s*(?:(?P<end>" + POINT + r")|(?P<rect>" + RECT + r")|(?P<via>[A-Za-z]\w*))\s*$")


class Unreadable(Exception):
    pass


def via_layers(name):
    for prefix in sorted(VIA_LAYERS, key=len, reverse=True):
        if name.startswith(prefix):
            return VIA_LAYERS[prefix]
    raise Unreadable("via %s has no known layers" % name)


def parse(text):
    match = STATEMENT.match(text)
    if not match:
        raise Unreadable("statement not read: %s" % text)
    layer = match.group("layer")
    taper = "TAPER " if match.group("taper") else ""
    x, y = int(match.group(3)), int(match.group(4))
    item = {"layer": layer, "taper": taper, "text": text, "start": (layer, x, y)}
    if match.group("end"):
        ex, ey = match.group(6), match.group(7)
        end = (layer, x if ex == "*" else int(ex), y if ey == "*" else int(ey))
        item.update(kind="wire", other=end,
                    shape=("wire", layer, taper) + tuple(sorted([(x, y), end[1:]])))
    elif match.group("rect"):
        rect = re.sub(r"\s+", " ", match.group("rect"))
        item.update(kind="rect", other=None, shape=("rect", layer, taper, x, y, rect))
    else:
        via = match.group("via")
        lower, upper = via_layers(via)
        if layer not in (lower, upper):
            raise Unreadable("via %s starts on %s: %s" % (via, layer, text))
        other = upper if layer == lower else lower
        item.update(kind="via", via=via, other=(other, x, y),
                    shape=("via", via, taper, x, y))
    return item


def reversed_text(item):
    if item["kind"] == "wire":
        layer, x, y = item["start"]
        _, ex, ey = item["other"]
        return "%s %s( %d %d ) ( %d %d )" % (layer, item["taper"], ex, ey, x, y)
    layer, x, y = item["other"]
    return "%s %s( %d %d ) %s" % (layer, item["taper"], x, y, item["via"])


def connected_order(items):
    """Texts of the net's paths, breadth first from the first, and the count of reversed ones."""
    reached = set()
    out = []
    flipped = 0
    left = list(items)
    while left:
        chosen, text = 0, left[0]["text"]
        if out:
            for index, item in enumerate(left):
                if item["start"] in reached:
                    chosen, text = index, item["text"]
                    break
                if item["other"] is not None and item["other"] in reached:
                    chosen, text = index, reversed_text(item)
                    flipped += 1
                    break
        item = left.pop(chosen)
        out.append(text)
        reached.add(item["start"])
        if item["other"] is not None:
            reached.add(item["other"])
    return out, flipped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    out = []
    in_nets = False
    nets = changed = flipped_total = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            in_nets = False
        if in_nets and not stripped.startswith("+ ROUTED") and \
                re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b", stripped):
            raise Unreadable("line %d: wiring not read: %s" % (index + 1, line))
        if not (in_nets and stripped.startswith("+ ROUTED")):
            out.append(line)
            index += 1
            continue
        # Wiring of one net: "+ ROUTED" up to the line ending in ";"
        first = index
        texts = []
        while True:
            body = lines[index].strip()
            last = body.endswith(";")
            if last:
                body = body[:-1].rstrip()
            if index == first:
                body = body[len("+ ROUTED"):].strip()
            elif body.startswith("NEW "):
                body = body[len("NEW "):].strip()
            else:
                raise Unreadable("line %d: not a path of the net's wiring: %s" % (index + 1, lines[index]))
            texts.append(body)
            index += 1
            if last:
                break
            if index >= len(lines):
                raise Unreadable("wiring from line %d has no end" % (first + 1))
        items = [parse(text) for text in texts]
        ordered, flipped = connected_order(items)
        shapes_in = collections.Counter(item["shape"] for item in items)
        shapes_out = collections.Counter(parse(text)["shape"] for text in ordered)
        if shapes_in != shapes_out:
            raise Unreadable("wiring from line %d: shapes changed by the order" % (first + 1))
        indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
        rows = ["%s+ ROUTED %s" % (indent, ordered[0])]
        rows += ["%sNEW %s" % (indent, text) for text in ordered[1:]]
        rows[-1] += " ;"
        nets += 1
        flipped_total += flipped
        if ordered != texts:
            changed += 1
        out.extend(rows)
    if in_nets:
        raise Unreadable("NETS has no END NETS")
    if nets == 0:
        raise Unreadable("no routed net in %s" % source)
    # Lines outside the wiring are kept; wiring lines are as many as before
    if len(out) != len(lines):
        raise Unreadable("line count changed from %d to %d" % (len(lines), len(out)))
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print("%s: %d routed nets, %d written in connected order, %d paths written from their other end"
          % (target, nets, changed, flipped_total))


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        sys.exit("def_route_order.py: FAIL: %s" % error)
