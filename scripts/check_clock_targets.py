#!/usr/bin/env python3
# ==============================================================================
# check_clock_targets.py
# Clock tree and hold buffer targets of the routed layout
# ==============================================================================

import argparse
import re
import sys

# Targets of the clock tree release, against the routing figures report
CORE_CLOCK_BUFFERS = 1300
CORE_CLOCK_SKEW_NS = 0.35
CORE_CLOCK_INSERTION_NS = 1.45
SRAM_LEAD_NS = (0.5, 1.0)
HOLD_BUFFERS = 1800
# Buffers and inverters from the pad to a register. The bus and SPI trees
# have four levels below their multiplexers (layout notes, section 6.6), and
# the SPI port's falling-edge registers one inverter more.
TREE_LEVELS = {"core_clk": 7, "bus_clk": 4, "spi_sck": 5}


def read_report(path):
    cells = {}
    clocks = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        match = re.match(r"^(hold buffers|clock tree buffers and inverters)\s+(\d+)\s", line)
        if match:
            cells[match.group(1)] = int(match.group(2))
        match = re.match(r"^(core_clk|bus_clk|spi_sck)\s+(.*)$", line)
        if match:
            fields = match.group(2).split()
            if len(fields) < 9:
                raise ValueError("unparsed clock line: %s" % line)
            clock = {
                "registers": int(fields[0]), "buffers": int(fields[1]), "levels": int(fields[2]),
                "pad": float(fields[3]), "mean": float(fields[5]), "skew": float(fields[7]),
                "srams": int(fields[8]),
            }
            if clock["srams"] > 0:
                if len(fields) < 11:
                    raise ValueError("unparsed SRAM lead in: %s" % line)
                clock["lead"] = (float(fields[9]), float(fields[10]))
            clocks[match.group(1)] = clock
    return cells, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)

    # A derived level with a tree of its own gives its own targets
    parser.add_argument("--insertion", type=float, default=CORE_CLOCK_INSERTION_NS)
    parser.add_argument("--skew", type=float, default=CORE_CLOCK_SKEW_NS)
    parser.add_argument("--sram-lead", type=float, nargs=2, default=SRAM_LEAD_NS)
    parser.add_argument("--core-levels", type=int, default=TREE_LEVELS["core_clk"])
    arguments = parser.parse_args()
    insertion_bound = arguments.insertion
    skew_bound = arguments.skew
    lead_bounds = tuple(arguments.sram_lead)
    tree_levels = dict(TREE_LEVELS, core_clk=arguments.core_levels)

    try:
        cells, clocks = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print("ERROR cannot read: %s" % error)
        return 1

    results = []

    def judge(name, value, passed, bound):
        results.append((name, value, bound, passed))

    for needed in ("core_clk", "bus_clk", "spi_sck"):
        if needed not in clocks:
            print("ERROR no clock line for %s" % needed)
            return 1
    if "hold buffers" not in cells:
        print("ERROR no hold buffer count")
        return 1

    core = clocks["core_clk"]
    judge("core_clk buffers", str(core["buffers"]), core["buffers"] <= CORE_CLOCK_BUFFERS,
          "at most %d" % CORE_CLOCK_BUFFERS)
    judge("core_clk skew", "%.3f ns" % core["skew"], core["skew"] <= skew_bound,
          "at most %.2f ns" % skew_bound)
    insertion = core["mean"] - core["pad"]
    judge("core_clk insertion", "%.3f ns" % insertion, insertion <= insertion_bound,
          "at most %.2f ns" % insertion_bound)
    if "lead" not in core:
        print("ERROR no SRAM lead for core_clk")
        return 1
    low, high = core["lead"]
    judge("SRAM clock lead", "%.3f to %.3f ns" % (low, high),
          lead_bounds[0] <= low and high <= lead_bounds[1],
          "%.1f to %.1f ns" % lead_bounds)
    for clock, levels in tree_levels.items():
        judge("%s levels" % clock, str(clocks[clock]["levels"]), clocks[clock]["levels"] <= levels,
              "at most %d" % levels)
    judge("hold buffers", str(cells["hold buffers"]), cells["hold buffers"] <= HOLD_BUFFERS,
          "at most %d" % HOLD_BUFFERS)

    failed = 0
    for name, value, bound, passed in results:
        print("%-4s %-20s %-22s %s" % ("PASS" if passed else "FAIL", name, value, bound))
        failed += not passed
    print("%d of %d clock targets met" % (len(results) - failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
