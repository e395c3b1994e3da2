#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : hold of the layout's extraction against sign-off's
# ============================================================================
# Usage: hold_correlation.py AIM REPORT MODE:FLOW.tsv:SIGNOFF.tsv ...
#
# Both lists come from scripts/hold_endpoints.tcl on one layout at the fast
# corner, the flow's with a wider window than sign-off's. An endpoint that
# the flow's list lacks differs by more than the windows allow, which stops
# the script. It fails when the hold ECO's AIM (ns) is less than the hold
# margin of the specification plus the largest difference under 0.2 ns.
import math
import statistics
import sys

SPEC_MARGIN_NS = 0.020
NEAR_NS = 0.2


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "endpoint\tslack_ns":
            sys.exit(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            rows[fields[0]] = float(fields[1])
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hold_correlation.py AIM REPORT MODE:FLOW.tsv:SIGNOFF.tsv ...")
    try:
        aim = float(sys.argv[1])
    except ValueError:
        sys.exit(f"hold_correlation: aim '{sys.argv[1]}' is no number")
    report = sys.argv[2]
    lines = [
        "Hold slack at the fast corner: the layout's extraction against sign-off's,",
        "written by scripts/hold_correlation.py from scripts/hold_endpoints.tcl",
        "",
        f"{'mode':6} {'endpoints':>9} {'near':>6} {'worst so':>9} {'mean diff':>9} "
        f"{'p99 diff':>9} {'max diff':>9}  endpoint of the largest difference",
    ]
    largest = -math.inf
    for spec in sys.argv[3:]:
        mode, flow_path, signoff_path = spec.split(":")
        flow = read(flow_path)
        signoff = read(signoff_path)
        missing = [name for name in signoff if name not in flow]
        if missing:
            sys.exit(f"{mode}: {len(missing)} endpoints of the sign-off list are not in the "
                     f"flow's, first {missing[0]}: they differ by more than the windows allow")
        diffs = sorted(flow[name] - signoff[name] for name in signoff)
        near = {name: flow[name] - signoff[name] for name in signoff if signoff[name] < NEAR_NS}
        if not near:
            sys.exit(f"{mode}: no endpoint under {NEAR_NS} ns at sign-off")
        worst_name = max(near, key=near.get)
        p99 = diffs[min(len(diffs) - 1, int(0.99 * len(diffs)))]
        lines.append(
            f"{mode:6} {len(signoff):9d} {len(near):6d} {min(signoff.values()):9.4f} "
            f"{statistics.mean(diffs):9.4f} {p99:9.4f} {near[worst_name]:9.4f}  {worst_name}")
        largest = max(largest, near[worst_name])
    needed = SPEC_MARGIN_NS + max(largest, 0.0)
    headroom = aim - needed
    lines += [
        "",
        "diff = flow slack - sign-off slack (ns); 'near': endpoints under "
        f"{NEAR_NS} ns at sign-off, over which 'max diff' is taken",
        f"specification hold margin {SPEC_MARGIN_NS:.3f} ns + largest difference "
        f"{largest:.4f} ns = {needed:.4f} ns; the ECO's aim {aim:.3f} ns leaves "
        f"{headroom * 1000:.1f} ps",
    ]
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if headroom < 0:
        sys.exit("hold_correlation: the ECO's aim is under the margin plus the largest difference")


if __name__ == "__main__":
    main()
