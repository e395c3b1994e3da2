# ============================================================================
# congestion_map.py : overflow by region and congestion map of global routes
# ============================================================================

import collections
import re
import struct
import sys
import zlib

VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
SCALE = 3


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_boxes(path):
    boxes = collections.defaultdict(list)
    settings = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            kind, name, *values = line.rstrip("\n").split("\t")
            values = [float(value) for value in values]
            if kind == "setting":
                settings[name] = values
            else:
                boxes[kind].append((name, tuple(values)))
    return boxes, settings


def read_guides(path):
    """Gcell pitch, and the guide segments of more than one gcell as (net,
    layer, columns, rows). Only these take tracks across gcell edges."""
    rects = []
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                rects.append((net, words[4], *map(int, words[:4])))
    if not rects:
        sys.exit(f"no guides in {path}")
    pitch = min(x1 - x0 for _, _, x0, _, x1, _ in rects)
    segments = []
    for net, layer, x0, y0, x1, y1 in rects:
        columns = range(x0 // pitch, x1 // pitch)
        rows = range(y0 // pitch, y1 // pitch)
        if layer in VERTICAL and len(rows) > 1 or layer in HORIZONTAL and len(columns) > 1:
            segments.append((net, layer, columns, rows))
    return pitch, segments


def edge_use(segments):
    """Nets over each gcell edge, by layer: a vertical layer's edge joins a
    gcell to the one above it, a horizontal layer's to the one east of it."""
    edges = collections.Counter()
    for net, layer, columns, rows in set((n, l, c, r) for n, l, c, r in segments):
        if layer in VERTICAL:
            for row in rows[:-1]:
                edges[(layer, columns[0], row)] += 1
        else:
            for column in columns[:-1]:
                edges[(layer, column, rows[0])] += 1
    return edges


def read_overflow(path):
    edges = []
    comment = ""
    with open(path) as lines:
        for line in lines:
            if "comment:" in line:
                comment = line
            match = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", line)
            if match:
                over = re.search(r"congestion:(\d+)", comment)
                edges.append((tuple(map(float, match.groups())), int(over.group(1)) if over else 1))
    return edges


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def regions_of(boxes, settings):
    """Named boxes in um, checked in order: channel mouths, channels, the
    pixel column and the north-east keep-out."""
    core = boxes["core"][0][1]
    die = boxes["die"][0][1]
    srams = boxes["row_sram"] + boxes["line_sram"]
    mouth = settings["channel_mouth"][0]
    channels = []
    for upper, (ux0, uy0, ux1, uy1) in srams:
        below = [(name, box) for name, box in srams
                 if box[3] <= uy0 and min(ux1, box[2]) > max(ux0, box[0])]
        if not below:
            continue
        lower, (lx0, ly0, lx1, ly1) = max(below, key=lambda item: item[1][3])
        if uy0 - ly1 > 10.0:
            channels.append((f"{upper}/{lower}", (max(ux0, lx0), ly1, min(ux1, lx1), uy0)))
    regions = []
    row_names = {name for name, _ in boxes["row_sram"]}
    for name, (x0, y0, x1, y1) in channels:
        if name.split("/")[0] in row_names:
            regions.append((f"mouth {name}", (x0 - mouth, y0, x0 + mouth, y1)))
    regions += [(f"channel {name}", box) for name, box in channels]
    rows = [box for _, box in boxes["row_sram"]]
    west = min(box[0] for box in rows)
    regions.append(("pixel column", (core[0], min(box[1] for box in rows), west, core[3])))
    regions.append(("keep-out", ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])))
    return regions, channels, west


def region_at(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "rest"


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def cut_across(segments, layers, along_rows, boundary, span):
    """Nets that cross a gcell boundary on the given layers within a span of
    gcells: a row boundary for vertical layers, a column one for horizontal."""
    nets = collections.Counter()
    for net, layer, columns, rows in segments:
        if layer not in layers:
            continue
        steps, across = (rows, columns) if along_rows else (columns, rows)
        if boundary - 1 in steps and boundary in steps:
            for index in across:
                if index in span:
                    nets[(net, layer)] += 1
    return len(nets)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour(use):
    """Dark blue when empty, through cyan, green and yellow to red at the
    full track count, magenta above it."""
    if use > 1.0:
        return (230, 0, 230)
    stops = [(0.0, (10, 10, 60)), (0.25, (0, 90, 200)), (0.5, (0, 200, 200)),
             (0.65, (0, 200, 0)), (0.8, (240, 230, 0)), (1.0, (230, 0, 0))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if use <= b:
            share = (use - a) / (b - a)
            return tuple(round(pa + (pb - pa) * share) for pa, pb in zip(ca, cb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(path, die, pitch_um, use, boxes, regions):
    columns = int(die[2] / pitch_um) + 1
    rows = int(die[3] / pitch_um) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for (column, row), value in use.items():
        if column >= columns or row >= rows:
            continue
        shade = colour(value)
        for dy in range(SCALE):
            line = pixels[height - 1 - (row * SCALE + dy)]
            for dx in range(SCALE):
                line[column * SCALE + dx] = shade

    def outline(box, shade):
        x0, y0, x1, y1 = (int(value / pitch_um * SCALE) for value in box)
        for x in range(max(0, x0), min(width, x1 + 1)):
            for y in (y0, y1):
                if 0 <= y < height:
                    pixels[height - 1 - y][x] = shade
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in (x0, x1):
                if 0 <= x < width:
                    pixels[height - 1 - y][x] = shade

    for _, box in boxes["row_sram"] + boxes["line_sram"]:
        outline(box, (255, 255, 255))
    for name, box in regions:
        if name in ("pixel column", "keep-out"):
            outline(box, (160, 160, 160))
    outline(boxes["die"][0][1], (160, 160, 160))
    write_png(path, width, height, pixels)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main(folder):
    boxes, settings = read_boxes(f"{folder}/boxes.tsv")
    dbu = settings["dbu"][0]
    pitch_x, pitch_y = settings["track_pitch"][:2]
    regions, channels, west = regions_of(boxes, settings)
    names = [name for name, _ in regions] + ["rest"]

    print(f"Congestion of {boxes['die'][0][0]}, global routes of the router on the placed stage")
    print()
    print("Gcell edges over capacity by region, with the tracks over them")
    print()
    print(f"{'region':44s} {'full':>12s} {'derated':>12s}")
    failed = False
    counts = {}
    for route in ("full", "derated"):
        edges = read_overflow(f"{folder}/{route}.rpt")
        counts[route] = collections.Counter()
        for (x0, y0, x1, y1), over in edges:
            region = region_at(regions, (x0 + x1) / 2, (y0 + y1) / 2)
            counts[route][(region, "edges")] += 1
            counts[route][(region, "tracks")] += over
            counts[route][("all", "edges")] += 1
            counts[route][("all", "tracks")] += over
        if route == "full" and edges:
            failed = True
    for name in names + ["all"]:
        cells = [f"{counts[route][(name, 'edges')]:d} ({counts[route][(name, 'tracks')]:d})"
                 for route in ("full", "derated")]
        print(f"{name:44s} {cells[0]:>12s} {cells[1]:>12s}")

    pitch, segments = read_guides(f"{folder}/derated.guide")
    pitch_um = pitch / dbu
    tracks = {layer: pitch_um / (pitch_x if layer in VERTICAL else pitch_y) for layer in VERTICAL + HORIZONTAL}
    use = {}
    for (layer, column, row), nets in edge_use(segments).items():
        value = nets / tracks[layer]
        other = (column, row + 1) if layer in VERTICAL else (column + 1, row)
        for gcell in ((column, row), other):
            use[gcell] = max(use.get(gcell, 0.0), value)

    # Nets across the pixel column at each gcell row boundary on its two
    # vertical layers, and across each row channel's mouth on its two
    # horizontal layers, against the tracks there
    print()
    print("Nets across cuts of the derated route, on both layers of the direction")
    print()
    print(f"{'cut':44s} {'nets':>6s} {'tracks':>7s} {'use':>6s}")
    core = boxes["core"][0][1]
    row_boxes = [box for _, box in boxes["row_sram"]]
    column_span = range(int(core[0] / pitch_um) + 1, int(west / pitch_um))
    worst = None
    for boundary in range(int(min(box[1] for box in row_boxes) / pitch_um) + 1, int(core[3] / pitch_um)):
        nets = cut_across(segments, VERTICAL, True, boundary, column_span)
        if worst is None or nets > worst[0]:
            worst = (nets, boundary)
    capacity = 2 * len(column_span) * tracks["Metal2"]
    print(f"{'pixel column, busiest row (y = %.1f um)' % (worst[1] * pitch_um):44s} "
          f"{worst[0]:>6d} {capacity:>7.0f} {100 * worst[0] / capacity:>5.0f}%")
    row_names = {name for name, _ in boxes["row_sram"]}
    for name, (x0, y0, x1, y1) in channels:
        if name.split("/")[0] not in row_names:
            continue
        boundary = int(round(x0 / pitch_um))
        span = range(int(y0 / pitch_um) + 1, int(y1 / pitch_um))
        nets = cut_across(segments, HORIZONTAL, False, boundary, span)
        capacity = 2 * len(span) * tracks["Metal3"]
        print(f"{'mouth of ' + name:44s} {nets:>6d} {capacity:>7.0f} {100 * nets / capacity:>5.0f}%")

    # Share of gcells by region whose busiest layer is over 80% and 100% of
    # its full track count
    print()
    print("Gcells by region and the use of their busiest edge (full track count)")
    print()
    print(f"{'region':44s} {'gcells':>7s} {'> 80%':>7s} {'> 100%':>7s} {'most':>6s}")
    by_region = collections.defaultdict(list)
    for (column, row), value in use.items():
        by_region[region_at(regions, (column + 0.5) * pitch_um, (row + 0.5) * pitch_um)].append(value)
    for name in names:
        values = by_region.get(name, [])
        if not values:
            continue
        print(f"{name:44s} {len(values):>7d} {sum(v > 0.8 for v in values):>7d} "
              f"{sum(v > 1.0 for v in values):>7d} {100 * max(values):>5.0f}%")

    draw(f"{folder}/congestion.png", boxes["die"][0][1], pitch_um, use, boxes, regions)
    print()
    print(f"map: {folder}/congestion.png (busiest edge of each gcell, nets over full tracks: "
          "blue under 25%, cyan 50%, green 65%, yellow 80%, red 100%, magenta over)")
    if failed:
        print("FAIL: the route on the full track capacity has edges over it")
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py FOLDER")
    main(sys.argv[1])
