#!/usr/bin/env python3
# ============================================================================
# report_tables.py : reStructuredText tables from the timing report files
# ============================================================================

import sys

PATH_GROUP_HEADER = ["mode", "corner", "group", "check", "slack", "startpoint", "endpoint"]
EXCEPTION_HEADER = ["kind", "mode", "line", "checks", "endpoints", "command"]


def read_rows(path, header):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        sys.exit(f"report_tables: {error}")
    if not lines or lines[0].split("\t") != header:
        sys.exit(f"report_tables: {path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"report_tables: {path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(fields)
    if not rows:
        sys.exit(f"report_tables: {path} holds no rows")
    return rows


def grid_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, format_row(header, widths), rule.replace("-", "=")]
    for row in rows:
        lines += [format_row(row, widths), rule]
    return "\n".join(lines)


def format_row(row, widths):
    return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |"


def literal(text):
    return f"``{text}``" if text else ""


# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
def path_groups(paths):
    columns = []
    slacks = {}
    groups = None
    for path in paths:
        rows = read_rows(path, PATH_GROUP_HEADER)
        column = (rows[0][0], rows[0][1])
        if column in slacks:
            sys.exit(f"report_tables: {path} repeats mode {column[0]} at corner {column[1]}")
        order = []
        slacks[column] = {}
        for mode, corner, group, check, slack, _, _ in rows:
            if (mode, corner) != column:
                sys.exit(f"report_tables: {path} mixes modes or corners")
            if check not in ("setup", "hold"):
                sys.exit(f"report_tables: {path}: unknown check '{check}'")
            if slack != "no path":
                try:
                    float(slack)
                except ValueError:
                    sys.exit(f"report_tables: {path}: slack '{slack}' is no number")
            order.append((group, check))
            slacks[column][(group, check)] = slack
        if groups is None:
            groups = order
        elif order != groups:
            sys.exit(f"report_tables: {path} has other groups than {paths[0]}")
        columns.append(column)

    header = ["Group", "Check"] + [f"{mode} {corner}" for mode, corner in columns]
    rows = []
    for group, check in groups:
        name = group if check == "setup" else ""
        rows.append([name, check] + [slacks[column][(group, check)] for column in columns])
    print("Worst slack in ns of each path group. Recovery groups give recovery in the")
    print("setup row and removal in the hold row.")
    print()
    print(grid_table(header, rows))


# ----------------------------------------------------------------------------
# Exception coverage
# ----------------------------------------------------------------------------
def exceptions(paths):
    listed = []
    totals = {}
    for path in paths:
        rows = read_rows(path, EXCEPTION_HEADER)
        for kind, mode, line, checks, endpoints, command in rows:
            if kind == "exception":
                if not (line.isdigit() and endpoints.isdigit()):
                    sys.exit(f"report_tables: {path}: line '{line}' or endpoints '{endpoints}' is no number")
                listed.append([mode, int(line), checks, int(endpoints), command])
            elif kind == "total":
                if mode in totals:
                    sys.exit(f"report_tables: mode {mode} appears twice")
                if not (line.isdigit() and checks.isdigit() and endpoints.isdigit()):
                    sys.exit(f"report_tables: {path}: total row has no numbers")
                totals[mode] = {"exceptions": int(line), "distinct": int(checks),
                                "timed": int(endpoints), "sdc": command}
            else:
                sys.exit(f"report_tables: {path}: unknown row kind '{kind}'")
        if not any(kind == "total" for kind, *_ in rows):
            sys.exit(f"report_tables: {path} has no total row")

    modes = list(totals)
    for mode in modes:
        count = sum(1 for row in listed if row[0] == mode)
        if count != totals[mode]["exceptions"]:
            sys.exit(f"report_tables: mode {mode} lists {count} exceptions, its total says {totals[mode]['exceptions']}")

    print("Endpoints that each exception covers.")
    print()
    print(grid_table(["Mode", "SDC", "Line", "Checks", "Endpoints", "Command"],
                     [[mode, totals[mode]["sdc"], line, checks, endpoints, literal(command)]
                      for mode, line, checks, endpoints, command in listed]))
    print()

    def summed(mode, constant):
        return sum(row[3] for row in listed
                   if row[0] == mode and row[4].startswith("set_case_analysis") == constant)

    figures = [
        ("Exceptions", lambda mode: totals[mode]["exceptions"]),
        ("Endpoints summed over path exceptions", lambda mode: summed(mode, False)),
        ("Endpoints summed over case analysis", lambda mode: summed(mode, True)),
        ("Distinct excepted endpoints", lambda mode: totals[mode]["distinct"]),
        ("Timed endpoints", lambda mode: totals[mode]["timed"]),
    ]
    rows = []
    for name, value in figures:
        values = [value(mode) for mode in modes]
        rows.append([name] + [f"{number:,}" for number in values] + [f"{sum(values):,}"])
    print("Totals of each mode and their sum over the modes.")
    print()
    print(grid_table(["Figure"] + modes + ["Sum"], rows))


# ----------------------------------------------------------------------------
# Setup bar of every path group
# ----------------------------------------------------------------------------
def setup_bar(bar, paths):
    try:
        bar = float(bar)
    except ValueError:
        sys.exit(f"report_tables: setup bar '{bar}' is no number")
    below = []
    checked = 0
    for path in paths:
        for mode, corner, group, check, slack, startpoint, endpoint in read_rows(path, PATH_GROUP_HEADER):
            if check != "setup" or slack == "no path":
                continue
            checked += 1
            if float(slack) < bar:
                below.append(f"{mode} {corner} {group}: {slack} ns ({startpoint} -> {endpoint})")
    if checked == 0:
        sys.exit("report_tables: no setup row to hold to the bar")
    for line in below:
        print(f"BELOW {line}")
    print(f"setup of {checked} path groups against the bar of {bar:.3f} ns: "
          f"{'all met' if not below else f'{len(below)} below'}")
    if below:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("path-groups", "exceptions", "setup-bar"):
        sys.exit("usage: report_tables.py path-groups|exceptions FILE.tsv ... | setup-bar BAR FILE.tsv ...")
    if sys.argv[1] == "path-groups":
        path_groups(sys.argv[2:])
    elif sys.argv[1] == "setup-bar":
        if len(sys.argv) < 4:
            sys.exit("usage: report_tables.py setup-bar BAR FILE.tsv ...")
        setup_bar(sys.argv[2], sys.argv[3:])
    else:
        exceptions(sys.argv[2:])
