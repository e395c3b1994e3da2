#!/usr/bin/env python3
# ============================================================================
# sram_duty.py : SRAM enable and write duty against the data flow
# ============================================================================
# Usage: sram_duty.py ACTIVITY REPORT_JSON PIXELS_HEX BEATS_HEX PERIOD_NS > TABLE
#
# A pixel pair (48 bits) is written once into the row SRAMs, three words to
# four pairs over four macros, and read once. A 128-bit beat is written once
# into the two packed-line SRAMs, 64 bits each, and read once. A_MEN is the
# OR of write and read and A_WEN the write, so the read duty is the enable
# duty less the write duty.
import json
import re
import sys

MACROS = {
    "u_row_buffer.u_row_sram_0": "row",
    "u_row_buffer.u_row_sram_1": "row",
    "u_row_buffer.u_row_sram_2": "row",
    "u_row_buffer.u_row_sram_3": "row",
    "u_line_store.u_line_sram_0": "line",
    "u_line_store.u_line_sram_1": "line",
}
# Accesses of each kind of macro in one slot, the 8 cycles of one block of
# 16 pixels: its eight pixel pairs are six 64-bit words of the row SRAMs,
# and its 128-bit beat two words of the packed-line SRAMs (Specification,
# section 9.7).
SLOT_PLAN = {"row": 6, "line": 2}
PIXEL_PAIRS_PER_SLOT = 8
PIN = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def data_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip() and not line.startswith("//"))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: sram_duty.py ACTIVITY REPORT_JSON PIXELS_HEX BEATS_HEX PERIOD_NS")
    activity_path, report_path, pixels_path, beats_path = sys.argv[1:5]
    period_ns = float(sys.argv[5])
    wanted = {f"{macro}.g_macro.u_macro.{pin}": (macro, pin)
              for macro in MACROS for pin in ("A_MEN", "A_WEN", "A_CLK")}
    duty = {}
    ended = False
    with open(activity_path) as handle:
        for number, line in enumerate(handle, 1):
            # The pin settings end where the file's loop that applies them
            # begins; any other line is an error.
            if line.startswith("foreach "):
                ended = True
                break
            match = PIN.match(line.strip())
            if not match:
                sys.exit(f"{activity_path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                duty[wanted[name]] = (float(match.group(2)), float(match.group(3)))
    if not ended:
        sys.exit(f"{activity_path}: the file ends before its closing loop")
    missing = [key for key in wanted.values() if key not in duty]
    if missing:
        sys.exit(f"{activity_path}: no activity for {missing[0][0]}/{missing[0][1]}")
    with open(report_path) as handle:
        workload_ns = json.load(handle)["figures"]["workload_ns"]
    cycles = workload_ns / period_ns
    pairs = data_lines(pixels_path)
    beats = data_lines(beats_path)
    needed = {"row": pairs * 48 / 64 / 4, "line": beats}

    print(f"SRAM duty on the workload ({cycles:.0f} cycles of {period_ns} ns, {pairs} pixel pairs, "
          f"{beats} beats), written by scripts/sram_duty.py")
    print()
    header = (f"{'macro':28} {'enable':>7} {'write':>7} {'read':>7} {'enabled':>8} "
              f"{'writes':>7} {'reads':>7} {'needed':>7} {'idle enables':>12}")
    print(header)
    worst = 0.0
    slot_totals = {kind: [0.0, 0.0] for kind in SLOT_PLAN}
    for macro, kind in MACROS.items():
        clock_rate = duty[(macro, "A_CLK")][0]
        if clock_rate <= 0:
            sys.exit(f"{macro}: no clock on the workload")
        enable = duty[(macro, "A_MEN")][1]
        write = duty[(macro, "A_WEN")][1]
        read = enable - write
        enabled = enable * cycles
        writes = write * cycles
        reads = read * cycles
        idle = enabled - 2 * needed[kind]
        worst = max(worst, idle)
        slot_totals[kind][0] += reads
        slot_totals[kind][1] += writes
        print(f"{macro.split('.')[-1]:28} {enable:7.4f} {write:7.4f} {read:7.4f} {enabled:8.0f} "
              f"{writes:7.0f} {reads:7.0f} {needed[kind]:7.0f} {idle:12.0f}")
    print()
    print("enable, write, read: share of cycles; enabled, writes, reads: cycles on the workload;")
    print("needed: writes (and as many reads) that the data flow needs per macro;")
    print("idle enables: enabled cycles less the needed writes and reads")

    slots = pairs / PIXEL_PAIRS_PER_SLOT
    over = []
    print()
    print(f"Accesses per slot of 8 cycles ({slots:.0f} slots on the workload)")
    print(f"{'macros':28} {'reads':>7} {'writes':>7} {'plan':>7}")
    for kind, plan in SLOT_PLAN.items():
        reads, writes = (total / slots for total in slot_totals[kind])
        name = "row SRAMs" if kind == "row" else "packed-line SRAMs"
        print(f"{name:28} {reads:7.2f} {writes:7.2f} {plan:7d}")
        if reads > plan + 0.005 or writes > plan + 0.005:
            over.append(f"{name} take {reads:.2f} reads and {writes:.2f} writes a slot, over {plan}")

    if worst > 0.005 * cycles:
        print(f"RESULT: a macro is enabled on {worst:.0f} cycles without a needed access")
        sys.exit(1)
    if over:
        print(f"RESULT: {'; '.join(over)}")
        sys.exit(1)
    print("RESULT: every enable of every macro is a needed access, within the accesses of a slot")


if __name__ == "__main__":
    main()
