#!/usr/bin/env python3
# ============================================================================
# thebe_fbc_model.py : bit-exact reference model of the block encoder
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

COEF_BITS      = 11
ENTRY_COEFS    = 8
BLOCK_ENTRIES  = 6
GROUPS         = 12
LEVELS         = 16
MAX_GROUP_W    = 7
PAYLOAD_LSB    = 40
PAYLOAD_BITS   = 128 - PAYLOAD_LSB
MIN_EVALUATORS = 4
MAX_EVALUATORS = 16

# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

# Frame limits of thebe_fbc (fhd) and thebe_fbc_qhd (qhd). Every row pair
# takes max_width / 8 words of frame memory, whatever the frame's width.
PRODUCTS = {
    "fhd": {"top": "thebe_fbc",     "max_width": 1080, "max_height": 2520},
    "qhd": {"top": "thebe_fbc_qhd", "max_width": 1440, "max_height": 2560},
}
DEFAULT_PRODUCT = "fhd"


def words_per_row_pair(product=DEFAULT_PRODUCT):
    return PRODUCTS[product]["max_width"] // 8


# ----------------------------------------------------------------------------
# Level table
# ----------------------------------------------------------------------------

# Luma shift per level and class (DC, LH, L1, V)
LUMA_SHIFT = [
    (5, 11, 11, 11),
    (4, 11, 11, 11),
    (4,  6, 11, 11),
    (3,  6, 11, 11),
    (3,  5,  7, 11),
    (3,  5,  6,  8),
    (2,  4,  6,  7),
    (2,  4,  5,  6),
    (2,  3,  5,  6),
    (1,  3,  4,  5),
    (1,  2,  4,  5),
    (1,  2,  3,  4),
    (0,  1,  3,  4),
    (0,  1,  2,  3),
    (0,  0,  1,  2),
    (0,  0,  0,  0),
]

CLASS_DC = 0
CLASS_LH = 1
CLASS_L1 = 2
CLASS_V  = 3
CLASS_NAMES = ("DC", "LH", "L1", "V")


def coef_class(entry, coef):
    if entry % 2 == 1:
        return CLASS_V
    if coef == 0:
        return CLASS_DC
    if coef < 4:
        return CLASS_LH
    return CLASS_L1


def coef_shift(level, entry, coef, table=LUMA_SHIFT):
    cls = coef_class(entry, coef)
    shift = table[level][cls]
    if entry >= 2 and cls != CLASS_DC and shift != 0:
        shift = min(shift + 1, COEF_BITS)
    return shift


def shift_table(table=LUMA_SHIFT):
    """Shift of every (level, entry, coef), as a nested list."""
    return [[[coef_shift(level, entry, coef, table)
              for coef in range(ENTRY_COEFS)]
             for entry in range(BLOCK_ENTRIES)]
            for level in range(LEVELS)]


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co, cg


def lift(a, b):
    """One lifting step on the pair (a, b); returns (low, high)."""
    high = a - b
    low = b + (high >> 1)
    return low, high


def haar_row(samples):
    """Three horizontal levels on 8 samples, in entry order DC, H3, H2, H1."""
    l1 = []
    h1 = []
    for i in range(4):
        low, high = lift(samples[2 * i], samples[2 * i + 1])
        l1.append(low)
        h1.append(high)

    l2 = []
    h2 = []
    for i in range(2):
        low, high = lift(l1[2 * i], l1[2 * i + 1])
        l2.append(low)
        h2.append(high)

    dc, h3 = lift(l2[0], l2[1])
    return [dc, h3, h2[0], h2[1]] + h1


def transform_block(top_pixels, bottom_pixels):
    """Six entries of eight coefficients: Y-L, Y-H, Co-L, Co-H, Cg-L, Cg-H."""
    top = [ycocg(*pixel) for pixel in top_pixels]
    bottom = [ycocg(*pixel) for pixel in bottom_pixels]
    entries = []
    for channel in range(3):
        low_band = []
        high_band = []
        for x in range(8):
            low, high = lift(top[x][channel], bottom[x][channel])
            low_band.append(low)
            high_band.append(high)
        entries.append(haar_row(low_band))
        entries.append(haar_row(high_band))
    return entries


def entry_bits(entry):
    """88-bit register-file image of one entry, coefficient j at [11j+10:11j]."""
    value = 0
    for j, coef in enumerate(entry):
        value |= (coef & ((1 << COEF_BITS) - 1)) << (COEF_BITS * j)
    return value


# ----------------------------------------------------------------------------
# Rounding and group widths
# ----------------------------------------------------------------------------

def quantize(coef, shift):
    if shift == 0:
        return coef
    return (coef + (1 << (shift - 1))) >> shift


def width(value):
    if value == 0:
        return 0
    n = 1
    while not (-(1 << (n - 1)) <= value <= (1 << (n - 1)) - 1):
        n += 1
    return n


def group_members(group):
    entry = group // 2
    first = 4 * (group % 2)
    return [(entry, coef) for coef in range(first, first + 4)]


def quantize_block(entries, level, shifts):
    return [[quantize(entries[e][j], shifts[level][e][j])
             for j in range(ENTRY_COEFS)]
            for e in range(BLOCK_ENTRIES)]


def group_widths(quantized):
    return [max(width(quantized[e][j]) for e, j in group_members(g))
            for g in range(GROUPS)]


def fits_widths(widths):
    return max(widths) <= MAX_GROUP_W and 4 * sum(widths) <= PAYLOAD_BITS


def level_fits(entries, level, shifts):
    return fits_widths(group_widths(quantize_block(entries, level, shifts)))


def fit_vector(entries, shifts):
    return [level_fits(entries, level, shifts) for level in range(LEVELS)]


# ----------------------------------------------------------------------------
# Level search
# ----------------------------------------------------------------------------

def exhaustive_level(fits):
    for level in range(LEVELS - 1, -1, -1):
        if fits[level]:
            return level
    raise ValueError("no level fits, level 0 must always fit")


def round1_levels(evaluators):
    if evaluators >= LEVELS - 1:
        return [k + 1 for k in range(LEVELS - 1)]
    return [(LEVELS * (k + 1)) // (evaluators + 1) for k in range(evaluators)]


def round2_levels(low, high, evaluators):
    return [low + 1 + k for k in range(evaluators) if low + 1 + k < high]


def two_round_level(fits, evaluators):
    tested = round1_levels(evaluators)
    passing = [level for level in tested if fits[level]]
    low = max(passing) if passing else 0
    failing = [level for level in tested if level > low and not fits[level]]
    high = min(failing) if failing else LEVELS

    chosen = low
    for level in round2_levels(low, high, evaluators):
        if fits[level]:
            chosen = max(chosen, level)
    return chosen


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def pack_word(level, quantized):
    widths = group_widths(quantized)
    word = level
    for g, n in enumerate(widths):
        word |= n << (4 + 3 * g)

    offset = PAYLOAD_LSB
    for g, n in enumerate(widths):
        for e, j in group_members(g):
            word |= (quantized[e][j] & ((1 << n) - 1)) << offset
            offset += n

    if offset > 128:
        raise ValueError("payload of %d bits at level %d" % (offset - PAYLOAD_LSB, level))
    return word


def sign_extend(value, bits):
    if bits == 0:
        return 0
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def unpack_word(word):
    """Level, group widths and the quantized entries held in a word."""
    level = word & 0xF
    widths = [(word >> (4 + 3 * g)) & 0x7 for g in range(GROUPS)]
    quantized = [[0] * ENTRY_COEFS for _ in range(BLOCK_ENTRIES)]
    offset = PAYLOAD_LSB
    for g, n in enumerate(widths):
        for e, j in group_members(g):
            quantized[e][j] = sign_extend((word >> offset) & ((1 << n) - 1), n)
            offset += n
    return level, widths, quantized


# ----------------------------------------------------------------------------
# Block and frame
# ----------------------------------------------------------------------------

SHIFTS = shift_table()


def encode_block(top_pixels, bottom_pixels, shifts=SHIFTS):
    """Encode one 8x2 block of (R, G, B) tuples; returns (level, word)."""
    if len(top_pixels) != 8 or len(bottom_pixels) != 8:
        raise ValueError("a block is 8 pixels wide")
    entries = transform_block(top_pixels, bottom_pixels)
    level = exhaustive_level(fit_vector(entries, shifts))
    return level, pack_word(level, quantize_block(entries, level, shifts))


def legal_size(width_px, height_px, product=DEFAULT_PRODUCT):
    limits = PRODUCTS[product]
    width_ok = width_px % 8 == 0 and 8 <= width_px <= limits["max_width"]
    height_ok = height_px % 2 == 0 and 2 <= height_px <= limits["max_height"]
    return width_ok and height_ok


def encode_frame(pixels_rows, width_px, height_px, product=DEFAULT_PRODUCT):
    """Beats of one complete legal frame as (fm_addr, fm_last, word)."""
    if not legal_size(width_px, height_px, product):
        raise ValueError("illegal frame size %d x %d for %s" % (width_px, height_px, PRODUCTS[product]["top"]))
    words = words_per_row_pair(product)
    blocks_per_row = width_px // 8
    beats = []
    for row_pair in range(height_px // 2):
        top_row = pixels_rows[2 * row_pair]
        bottom_row = pixels_rows[2 * row_pair + 1]
        for column in range(blocks_per_row):
            span = slice(8 * column, 8 * column + 8)
            _, word = encode_block(top_row[span], bottom_row[span])
            fm_addr = row_pair * words + column
            fm_last = 1 if column == blocks_per_row - 1 else 0
            beats.append((fm_addr, fm_last, word))
    return beats


def frame_levels(pixels_rows, width_px, height_px):
    levels = []
    for row_pair in range(height_px // 2):
        for column in range(width_px // 8):
            span = slice(8 * column, 8 * column + 8)
            level, _ = encode_block(pixels_rows[2 * row_pair][span],
                                    pixels_rows[2 * row_pair + 1][span])
            levels.append(level)
    return levels


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def pixel_value(pixel):
    r, g, b = pixel
    return (r << 16) | (g << 8) | b


def pixel_pairs(pixels_rows):
    """pix_data values in input order, earlier pixel in bits 23:0."""
    for row in pixels_rows:
        for k in range(len(row) // 2):
            yield (pixel_value(row[2 * k + 1]) << 24) | pixel_value(row[2 * k])


def beat_value(beat):
    fm_addr, fm_last, word = beat
    return (fm_last << 146) | (fm_addr << 128) | word


def write_hex(path, header, values, digits):
    with open(path, "w") as stream:
        for line in header:
            stream.write("// %s\n" % line)
        for value in values:
            stream.write("%0*x\n" % (digits, value))


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def rows_from_pairs(values, width_px, height_px):
    pairs_per_row = width_px // 2
    if len(values) != pairs_per_row * height_px:
        raise ValueError("%d pairs read, %d expected" % (len(values), pairs_per_row * height_px))
    rows = []
    for y in range(height_px):
        row = []
        for value in values[y * pairs_per_row:(y + 1) * pairs_per_row]:
            for half in (value & 0xFFFFFF, value >> 24):
                row.append(((half >> 16) & 0xFF, (half >> 8) & 0xFF, half & 0xFF))
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

def random_block(rng):
    """One block from a mix of flat, smooth, edged, noisy and extreme content."""
    kind = rng.randrange(7)
    base = [rng.randrange(256) for _ in range(3)]
    top = []
    bottom = []
    if kind == 0:
        top = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(8)]
        bottom = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(8)]
    elif kind == 1:
        amplitude = rng.choice([1, 2, 3, 5, 8, 12, 20, 40, 80])
        for row in (top, bottom):
            for _ in range(8):
                row.append(tuple(max(0, min(255, c + rng.randint(-amplitude, amplitude))) for c in base))
    elif kind == 2:
        step = [rng.randint(-30, 30) for _ in range(3)]
        for y, row in enumerate((top, bottom)):
            for x in range(8):
                row.append(tuple(max(0, min(255, base[i] + step[i] * x + (step[i] // 2) * y)) for i in range(3)))
    elif kind == 3:
        other = [rng.randrange(256) for _ in range(3)]
        edge = rng.randrange(1, 8)
        vertical = rng.random() < 0.3
        for y, row in enumerate((top, bottom)):
            for x in range(8):
                side = (y == 1) if vertical else (x >= edge)
                row.append(tuple(other if side else base))
    elif kind == 4:
        for row in (top, bottom):
            for _ in range(8):
                row.append(tuple(rng.choice((0, 255)) for _ in range(3)))
    elif kind == 5:
        spike = (rng.randrange(8), rng.randrange(2))
        for y, row in enumerate((top, bottom)):
            for x in range(8):
                row.append(tuple(255 - c for c in base) if (x, y) == spike else tuple(base))
    else:
        for row in (top, bottom):
            for _ in range(8):
                row.append(tuple(base))
    return top, bottom


# Saturated block that needs 100 payload bits at level 4, so it takes level 3
LEVEL3_TOP = [(157, 255, 255), (0, 0, 0), (0, 239, 156), (229, 145, 255),
              (0, 174, 216), (0, 255, 255), (255, 255, 0), (0, 255, 255)]
LEVEL3_BOTTOM = [(255, 255, 255), (255, 0, 56), (0, 255, 0), (255, 0, 255),
                 (0, 255, 220), (102, 247, 255), (42, 255, 0), (0, 255, 255)]


def worst_case_blocks():
    """Uniform blocks of every extreme colour, checkerboards of them and the level 3 block."""
    corners = [(r, g, b) for r in (0, 255) for g in (0, 255) for b in (0, 255)]
    blocks = [(LEVEL3_TOP, LEVEL3_BOTTOM)]
    for colour in corners:
        blocks.append(([colour] * 8, [colour] * 8))
    for first in corners:
        for second in corners:
            top = [first if x % 2 == 0 else second for x in range(8)]
            bottom = [second if x % 2 == 0 else first for x in range(8)]
            blocks.append((top, bottom))
            blocks.append((top, list(top)))
    return blocks


class CheckLog:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-34s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1


def check_table(log, table):
    shifts = shift_table(table)
    bad = []
    for entry in range(BLOCK_ENTRIES):
        for coef in range(ENTRY_COEFS):
            column = [shifts[level][entry][coef] for level in range(LEVELS)]
            if any(column[level + 1] > column[level] for level in range(LEVELS - 1)):
                bad.append((entry, coef))
    log.result("table monotone", not bad, "%d of 48 coefficient columns rise with level" % len(bad))


def check_search_patterns(log):
    """Every monotone fit vector (fits exactly at levels 0..L) for every E."""
    wrong = []
    for evaluators in range(MIN_EVALUATORS, MAX_EVALUATORS + 1):
        for best in range(LEVELS):
            fits = [level <= best for level in range(LEVELS)]
            if two_round_level(fits, evaluators) != best:
                wrong.append((evaluators, best))
    log.result("search on all monotone vectors", not wrong, "%d of 208 cases differ" % len(wrong))


def check_blocks(log, shifts, count, seed):
    rng = random.Random(seed)
    blocks = worst_case_blocks() + [random_block(rng) for _ in range(count)]

    level0_bad = 0
    level0_payload = 0
    range_bad = 0
    monotone_bad = 0
    search_bad = 0
    roundtrip_bad = 0
    histogram = [0] * LEVELS

    for top, bottom in blocks:
        entries = transform_block(top, bottom)
        if any(abs(c) > 1020 for entry in entries for c in entry):
            range_bad += 1

        widths0 = group_widths(quantize_block(entries, 0, shifts))
        level0_payload = max(level0_payload, 4 * sum(widths0))
        if not fits_widths(widths0):
            level0_bad += 1

        fits = fit_vector(entries, shifts)
        if any(fits[level + 1] and not fits[level] for level in range(LEVELS - 1)):
            monotone_bad += 1

        best = exhaustive_level(fits) if fits[0] else 0
        histogram[best] += 1
        for evaluators in range(MIN_EVALUATORS, MAX_EVALUATORS + 1):
            if two_round_level(fits, evaluators) != best:
                search_bad += 1
                break

        quantized = quantize_block(entries, best, shifts)
        if unpack_word(pack_word(best, quantized)) != (best, group_widths(quantized), quantized):
            roundtrip_bad += 1

    total = len(blocks)
    log.result("coefficient range", range_bad == 0, "%d of %d blocks outside +-1020" % (range_bad, total))
    log.result("level 0 fits", level0_bad == 0,
               "%d of %d blocks fail, largest payload %d bits" % (level0_bad, total, level0_payload))
    log.result("fit monotone in level", monotone_bad == 0, "%d of %d blocks" % (monotone_bad, total))
    log.result("two-round search, E = 4..16", search_bad == 0,
               "%d of %d blocks differ from exhaustive" % (search_bad, total))
    log.result("pack and unpack", roundtrip_bad == 0, "%d of %d blocks" % (roundtrip_bad, total))
    print("levels chosen: " + " ".join("%d:%d" % (level, n) for level, n in enumerate(histogram) if n))


def check_reference_block(log):
    """A fixed block against its hand-derived coefficients."""
    top = [(10 * x, 100, 200 - 10 * x) for x in range(8)]
    bottom = [(10 * x + 4, 96, 196 - 10 * x) for x in range(8)]
    entries = transform_block(top, bottom)
    expected = [
        [99, 0, 0, 0, 0, 0, 0, 0],
        [2, 0, 0, 0, 0, 0, 0, 0],
        [-126, -80, -40, -40, -20, -20, -20, -20],
        [-8, 0, 0, 0, 0, 0, 0, 0],
        [-2, 0, 0, 0, 0, 0, 0, 0],
        [4, 0, 0, 0, 0, 0, 0, 0],
    ]
    passed = entries == expected and ycocg(255, 0, 0) == (63, 255, -127)
    log.result("reference block", passed, "Co-L %s" % entries[2])


def run_checks(count, seed, corrupt_table):
    table = [list(row) for row in LUMA_SHIFT]
    if corrupt_table:
        table[7], table[8] = table[8], table[7]
    shifts = shift_table(table)

    log = CheckLog()
    check_reference_block(log)
    check_table(log, table)
    check_search_patterns(log)
    check_blocks(log, shifts, count, seed)
    print("%d check(s) failed" % log.failures if log.failures else "all checks passed")
    return 1 if log.failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def encode_files(pixels_path, width_px, height_px, beats_path, product=DEFAULT_PRODUCT):
    rows = rows_from_pairs(read_hex(pixels_path), width_px, height_px)
    beats = encode_frame(rows, width_px, height_px, product)
    option = "" if product == DEFAULT_PRODUCT else " --product %s" % product
    header = ["Generated by model/thebe_fbc_model.py encode%s from %s, %d x %d." % (option, pixels_path, width_px, height_px),
              "Bit 146 fm_last, bits 145:128 fm_addr, bits 127:0 fm_data."]
    write_hex(beats_path, header, [beat_value(beat) for beat in beats], 40)
    print("%d beats written to %s" % (len(beats), beats_path))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Thebe-FBC reference model.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="run the self-checks, exit 1 on any failure")
    check.add_argument("--blocks", type=int, default=4000, help="random blocks (default 4000)")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--corrupt-table", action="store_true",
                       help="swap levels 7 and 8 of the level table; the table and fit checks "
                            "must then fail, which shows that they can")

    encode = commands.add_parser("encode", help="encode a pix_data hex file into a beat hex file")
    encode.add_argument("pixels")
    encode.add_argument("width", type=int)
    encode.add_argument("height", type=int)
    encode.add_argument("beats")
    encode.add_argument("--product", choices=sorted(PRODUCTS), default=DEFAULT_PRODUCT,
                        help="frame limits and fm_addr stride of this product (default fhd)")

    cases = commands.add_parser("cases", help="write the test cases of a product into tests/cases")
    cases.add_argument("--product", choices=sorted(PRODUCTS), default=DEFAULT_PRODUCT)

    args = parser.parse_args(argv)
    if args.command == "check":
        return run_checks(args.blocks, args.seed, args.corrupt_table)
    if args.command == "encode":
        return encode_files(args.pixels, args.width, args.height, args.beats, args.product)

    import make_cases
    return make_cases.main(["--product", args.product])


if __name__ == "__main__":
    sys.exit(main())
