#!/usr/bin/env python3
# ============================================================================
# corner_spef.py : corner parasitics scaled from the nominal extraction
# ============================================================================

import argparse
import sys

# The platform's extraction rules are nominal only. Maximum and minimum RC
# are taken as their capacitance times these factors, with the resistance
# left nominal, as the sign-off extraction does.
CORNER_FACTORS = {"slow": 1.12, "fast": 0.88}


def fail(message):
    print(f"corner_spef: {message}", file=sys.stderr)
    sys.exit(1)


def scale_value(text, factor, line_number):
    try:
        return f"{float(text) * factor:.6g}"
    except ValueError:
        fail(f"line {line_number}: '{text}' is no capacitance")


def scale(source, target, factor, comment):
    nets = 0
    nominal = 0.0
    scaled = 0.0
    unit = None
    section = None
    header_done = False
    for number, line in enumerate(source, start=1):
        words = line.split()
        if not header_done and line.startswith("*NAME_MAP"):
            target.write(f"// {comment}\n\n")
            header_done = True

        if line.startswith("*C_UNIT"):
            unit = {"PF": 1.0, "FF": 1e-3}.get(words[2] if len(words) > 2 else "")
            if unit is None:
                fail(f"line {number}: unknown capacitance unit")
        elif line.startswith("*D_NET"):
            if len(words) != 3:
                fail(f"line {number}: unreadable *D_NET line")
            nets += 1
            nominal += float(words[2])
            words[2] = scale_value(words[2], factor, number)
            scaled += float(words[2])
            line = " ".join(words) + "\n"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and words:
            if len(words) not in (3, 4):
                fail(f"line {number}: unreadable capacitance line")
            words[-1] = scale_value(words[-1], factor, number)
            line = " ".join(words) + "\n"
        target.write(line)

    if unit is None or nets == 0:
        fail("no *C_UNIT or no net found")
    return nets, nominal * unit, scaled * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner", choices=sorted(CORNER_FACTORS))
    parser.add_argument("nominal")
    parser.add_argument("output")
    args = parser.parse_args()

    factor = CORNER_FACTORS[args.corner]
    comment = (f"{args.corner} corner: capacitances of the nominal extraction "
               f"times {factor}, written by scripts/corner_spef.py")
    try:
        with open(args.nominal) as source, open(args.output, "w") as target:
            nets, nominal, scaled = scale(source, target, factor, comment)
    except OSError as error:
        fail(str(error))

    print(f"{args.corner}: {nets} nets, wire capacitance {nominal:.1f} pF "
          f"nominal, {scaled:.1f} pF scaled by {factor}")


if __name__ == "__main__":
    main()
