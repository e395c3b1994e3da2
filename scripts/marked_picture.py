# ============================================================================
# marked_picture.py : layout picture with spares, trees and ties marked
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = 9.0
GROUP_UM = 36.0

# Layer number, colour and the instance names it marks, first match wins
KINDS = [
    (2, 0xE0201A, "spare groups", re.compile(r"^spare_g\d+_")),
    (3, 0x1F5FD0, "scan_en tree", re.compile(r"^tree_scan_en")),
    (4, 0x1E9E3A, "core reset tree", re.compile(r"^tree_core_reset")),
    (5, 0xF08C00, "fabric reset trees and root delays",
     re.compile(r"^tree_(fabric|hresetn|rst_n)")),
]
TIE_LAYER = (6, 0x9B30C8, "shared SRAM tie cells")
CELL_LAYER = (1, 0xC8C8C8, "other cells")
SRAM_LAYER = (10, 0x505050, "SRAMs")
OUTLINE_LAYER = (11, 0x000000, "outline")


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    tie_nets = {}
    for match in re.finditer(r"- (\S+)((?:\s+\( [^)]+ \))+)", nets):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        tie_nets[match.group(1)] = [(c.replace("\\", ""), p) for c, p in pins]
    return design, units, die, components, tie_nets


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


def main(def_path, image_path, width, *lefs):
    design, units, die, components, nets = read_def(def_path)
    sizes = read_sizes(lefs)
    masters = {name: master for name, master, _, _, _ in components}

    # Tie cells that drive SRAM pins
    sram_ties = set()
    for pins in nets.values():
        drivers = [c for c, p in pins if p in ("L_LO", "L_HI")]
        if drivers and any(masters.get(c, "").startswith("RM_IHPSG13") for c, p in pins):
            sram_ties.update(drivers)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design)
    layer_of = {}
    for number, _, _ in [k[:3] for k in KINDS] + [TIE_LAYER[:3], CELL_LAYER[:3],
                                                  SRAM_LAYER[:3], OUTLINE_LAYER[:3]]:
        layer_of[number] = layout.layer(number, 0)

    half = int(MARK_UM * units / 2)
    groups = {}
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill"):
            continue
        w, h = sizes.get(master, (0.48, 3.78))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + int(w * units), y + int(h * units))
        if master.startswith("RM_IHPSG13"):
            top.shapes(layer_of[SRAM_LAYER[0]]).insert(box)
            continue
        kind = next((k for k in KINDS if k[3].match(name)), None)
        if kind and kind[0] == 2:
            group = name.split("_")[1]
            groups.setdefault(group, []).append((x, y))
            continue
        if kind:
            centre = box.center()
            top.shapes(layer_of[kind[0]]).insert(
                db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        elif name in sram_ties:
            centre = box.center()
            top.shapes(layer_of[TIE_LAYER[0]]).insert(
                db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        else:
            top.shapes(layer_of[CELL_LAYER[0]]).insert(box)

    radius = int(GROUP_UM * units / 2)
    for points in groups.values():
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        top.shapes(layer_of[2]).insert(db.Box(x - radius, y - radius, x + radius, y + radius))

    x0, y0, x1, y1 = die
    outline = db.Polygon([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, (y0 + y1) // 2),
                          db.Point((x0 + x1) // 2, (y0 + y1) // 2),
                          db.Point((x0 + x1) // 2, y1), db.Point(x0, y1)])
    top.shapes(layer_of[OUTLINE_LAYER[0]]).insert(db.Path(list(outline.each_point_hull()) +
                                                          [db.Point(x0, y0)], int(2 * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    # Layers listed later are drawn on top, so the marks come last.
    for number, colour, label in [OUTLINE_LAYER, SRAM_LAYER, CELL_LAYER, TIE_LAYER] + \
            [k[:3] for k in reversed(KINDS)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = label
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(image_path, width, height)
    print(f"picture: {image_path}, {len(groups)} spare groups, {len(sram_ties)} SRAM tie cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), *sys.argv[4:])
