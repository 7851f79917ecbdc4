#!/usr/bin/env python3
# ============================================================================
# spef_scale.py
# SPEF copy with every capacitance scaled
# ============================================================================

import argparse
import sys


def scale_value(text, factor):
    return "%.6g" % (float(text) * factor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    nets = 0
    in_caps = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit("unparsed net header: " + line.strip())
                fields[2] = scale_value(fields[2], args.factor)
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                # Ground capacitance has one node, coupling two.
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit("unparsed capacitance: " + line.strip())
                fields[-1] = scale_value(fields[-1], args.factor)
                line = " ".join(fields) + "\n"
            target.write(line)

    if nets == 0:
        sys.exit("no net in " + args.source)
    print("%s: %d nets, capacitance times %g" % (args.target, nets, args.factor))


if __name__ == "__main__":
    main()
