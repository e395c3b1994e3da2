# ============================================================================
# eco_picture.py : picture of a metal-only change on its layout
# ============================================================================
"""Draws the region of a metal-only change: the cells, the spare groups, the
spares used and the cells released by the change, and the routed wires of
every net whose routing differs from the start layout.

usage: eco_picture.py START.def FINAL.def STAGE_REPORT IMAGE WIDTH LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = 6.0
MARGIN_UM = 120.0

CELL_LAYER = (1, 0xD0D0D0, "cells")
SRAM_LAYER = (2, 0x505050, "SRAMs")
GROUP_LAYER = (3, 0xF3B8B0, "spare cells")
WIRE_LAYER = (4, 0x1F5FD0, "rerouted wires")
RELEASED_LAYER = (5, 0xF08C00, "released cells")
USED_LAYER = (6, 0xD01010, "spares used")


def components_of(text):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return found


def nets_of(text):
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for block in section.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            nets[match.group(1).replace("\\", "")] = " ".join(block.split())
    return nets


def segments(net_text):
    """Straight pieces of a net's routed wiring, as point pairs."""
    pieces = []
    for route in re.split(r"\+ ROUTED|NEW", net_text)[1:]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        pieces.extend(zip(points, points[1:]))
    return pieces


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def stage_report(path):
    used, released = [], []
    section = None
    for line in open(path):
        if line.startswith("Spares used:"):
            section = used
        elif line.startswith("Released cells:"):
            section = released
        elif section is not None and line.startswith("  "):
            section.append(line.split()[0])
        elif not line.strip():
            section = None
    if not used:
        sys.exit(f"eco_picture: {path} lists no spare used")
    return used, released


def main(start_path, final_path, report_path, image_path, width, *lefs):
    start_text = open(start_path).read()
    final_text = open(final_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
    components = components_of(final_text)
    sizes = read_sizes(lefs)
    used, released = stage_report(report_path)
    start_nets = nets_of(start_text)
    final_nets = nets_of(final_text)
    changed = [n for n, t in final_nets.items() if start_nets.get(n) != t]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("thebe_fbc")
    layer = {kind[0]: layout.layer(kind[0], 0)
             for kind in (CELL_LAYER, SRAM_LAYER, GROUP_LAYER, WIRE_LAYER, RELEASED_LAYER, USED_LAYER)}

    half = int(MARK_UM * units / 2)
    window = db.Box()
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sg13g2_fill"):
            continue
        w, h = sizes.get(master, (0.48, 3.78))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + int(w * units), y + int(h * units))
        if master.startswith("RM_IHPSG13"):
            top.shapes(layer[SRAM_LAYER[0]]).insert(box)
        elif name in used or name in released:
            centre = box.center()
            mark = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
            top.shapes(layer[USED_LAYER[0] if name in used else RELEASED_LAYER[0]]).insert(mark)
            window += mark
        elif name.startswith("spare_g"):
            top.shapes(layer[GROUP_LAYER[0]]).insert(box)
        else:
            top.shapes(layer[CELL_LAYER[0]]).insert(box)

    wire = int(1.5 * units)
    for net in changed:
        for (x0, y0), (x1, y1) in segments(final_nets[net]):
            if (x0, y0) != (x1, y1):
                path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], wire)
                top.shapes(layer[WIRE_LAYER[0]]).insert(path)
                window += path.bbox()

    margin = int(MARGIN_UM * units)
    window = window.enlarged(margin, margin)
    if window.width() < window.height():
        extra = (window.height() - window.width()) // 2
        window = window.enlarged(extra, 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, colour, label in (CELL_LAYER, SRAM_LAYER, GROUP_LAYER, WIRE_LAYER, RELEASED_LAYER, USED_LAYER):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = label
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    height = int(width * window.height() / window.width())
    view.save_image(image_path, width, height)
    print(f"picture: {image_path}, {len(used)} spares used, {len(released)} released cells, "
          f"{len(changed)} nets rerouted, window {window.width() / units:.0f} x {window.height() / units:.0f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), *sys.argv[6:])
