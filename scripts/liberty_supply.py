#!/usr/bin/env python3
# ============================================================================
# liberty_supply.py
# Supply voltages of a timing model from its libraries
# ============================================================================

import argparse
import re
import sys


def voltage_lines(text, supply):
    pattern = re.compile(
        r'^[ \t]*voltage_map[ \t]*\([ \t]*"?%s"?[ \t]*,[ \t]*([0-9.]+)[ \t]*\)[ \t]*;[ \t]*$'
        % re.escape(supply), re.IGNORECASE | re.MULTILINE)
    return list(pattern.finditer(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--supply", action="append", required=True)
    args = parser.parse_args()

    with open(args.model) as model_file:
        model = model_file.read()
    with open(args.source) as source_file:
        source = source_file.read()

    faults = 0
    for supply in args.supply:
        found = voltage_lines(model, supply)
        given = voltage_lines(source, supply)
        if len(found) != 1 or len(given) != 1:
            print("ERROR voltage_map of %s: %d lines in %s, %d in %s"
                  % (supply, len(found), args.model, len(given), args.source))
            faults += 1
            continue

        old = float(found[0].group(1))
        new = float(given[0].group(1))
        line = '  voltage_map("%s", %.2f);' % (supply, new)
        model = model[:found[0].start()] + line + model[found[0].end():]
        print("%-6s %.2f V, was %.2f V" % (supply, new, old))

    if faults:
        sys.exit(1)

    with open(args.model, "w") as model_file:
        model_file.write(model)


if __name__ == "__main__":
    main()
