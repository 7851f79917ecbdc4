#!/usr/bin/env python3
# ==============================================================================
# hold_correlation.py
# Synchronizer hold slack table of flow against sign-off
# ==============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^(?P<pin>\S+)\s+(?P<slack>-?[0-9]+\.[0-9]+)$")

# u_core.u_hit_list.g_read_sync[7].u_sync.meta_q$_DFF_PN0_/D is listed as
# u_hit_list.g_read_sync[7]
ENDPOINT = re.compile(r"^u_core\.(?P<name>u_\w+\.g_\w+_sync\[\d+\])\.u_sync\.meta_q\S*/D$")

WIDTHS = (30, 11, 11, 11)
DIGITS = 4


def read_slacks(path):
    slacks = {}
    errors = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        return slacks, ["%s: %s" % (path, error.strerror)]
    for number, line in enumerate(lines, 1):
        match = LINE.match(line.strip())
        endpoint = match and ENDPOINT.match(match["pin"])
        if not endpoint:
            errors.append("%s:%d: unparsed line: %s" % (path, number, line))
            continue
        name = endpoint["name"]
        if name in slacks:
            errors.append("%s:%d: %s is listed twice" % (path, number, name))
            continue
        slacks[name] = float(match["slack"])
    if not lines:
        errors.append("%s: no endpoint" % path)
    return slacks, errors


def table_row(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, WIDTHS)).rstrip()


def write_table(path, flow, signoff):
    rule = table_row(["=" * width for width in WIDTHS])
    rows = [rule, table_row(["Endpoint", "Flow", "Sign-off", "Difference"]), rule]
    for name in sorted(signoff, key=lambda name: (signoff[name], name)):
        # The difference is taken from the figures as printed, so that each row adds up.
        shown = [round(flow[name], DIGITS), round(signoff[name], DIGITS)]
        shown.append(round(shown[0] - shown[1], DIGITS))
        rows.append(table_row([name] + ["%+.*f" % (DIGITS, value + 0.0) for value in shown]))
    rows.append(rule)
    with open(path, "w") as file:
        file.write("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="slacks of the flow session")
    parser.add_argument("--signoff", required=True, help="slacks of the sign-off session")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    flow, errors = read_slacks(args.flow)
    signoff, more_errors = read_slacks(args.signoff)
    errors += more_errors
    for name in sorted(set(flow) ^ set(signoff)):
        missing = args.signoff if name in flow else args.flow
        errors.append("%s: no slack for %s" % (missing, name))
    if errors:
        for error in errors:
            print("ERROR " + error)
        sys.exit(1)

    write_table(args.out, flow, signoff)


if __name__ == "__main__":
    main()
