#!/usr/bin/env python3
# ============================================================================
# route_figures.py
# Routing figures report from the layout logs
# ============================================================================

import argparse
import os
import re
import sys

KINDS = [
    ("logic", "logic, registers included", "synthesis and RTL names (_N_, u_core.*)"),
    ("macro", "SRAM macros", "RM_IHPSG13_* masters"),
    ("tie", "tie cells", "sg13g2_tiehi, sg13g2_tielo"),
    ("pad", "pad ring", "u_pad_*, IO_BOND_*, IO_CORNER_*, IO_FILL_*"),
    ("clock", "clock tree buffers and inverters", "clock_*, clkbuf_*, clkinv_*, sram_clock_*"),
    ("hold", "hold buffers", "hold*"),
    ("setup", "setup repair", "rebuffer*, remap*"),
    ("design", "design rule repair", "fanout*, load_slew*, max_cap*, wire*"),
    ("scan", "scan cells of the flow", "scan_lockup_*, scan_en_buf_*, scan_out_mux_*, scan_tail_*"),
    ("antenna", "antenna diodes", "ANTENNA_*"),
    ("filler", "filler cells", "FILLER_*"),
    ("spare", "spare cells", "spare_*"),
]

CLOCK_FIELDS = ["registers", "buffers", "levels", "pad", "min", "mean", "max", "skew", "srams"]

TIMING_STAGES = [
    ("clock tree", "4_1_cts.log", "func", "tree"),
    ("global routing", "5_1_grt.log", "func", "global"),
    ("detailed routing", "5_4_eco_func.log", "func", "before"),
    ("ECO func", "5_4_eco_func.log", "func", "after"),
    ("ECO mbist, before", "5_4_eco_mbist.log", "mbist", "before"),
    ("ECO mbist, after", "5_4_eco_mbist.log", "mbist", "after"),
    ("ECO shift, before", "5_4_eco_shift.log", "shift", "before"),
    ("ECO shift, after", "5_4_eco_shift.log", "shift", "after"),
]

ROUTE_STAGES = [
    ("global routing", "5_1_grt.log"),
    ("detailed routing", "5_2_route.log"),
    ("ECO func", "5_4_eco_func.log"),
    ("ECO mbist", "5_4_eco_mbist.log"),
    ("ECO shift", "5_4_eco_shift.log"),
]

TIMING_LINE = re.compile(
    r"^(?P<mode>\w+)\s+(?P<label>\w+)\s+(?P<corner>\w+)\s+"
    r"setup\s+(?P<setup>\S+) ns\s+tns\s+(?P<setup_tns>\S+) ns\s+"
    r"hold\s+(?P<hold>\S+) ns\s+tns\s+(?P<hold_tns>\S+) ns$")

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


class Figures:
    def __init__(self, log_dir, messages):
        self.log_dir = log_dir
        self.messages = messages
        self.errors = []
        self.logs = {}

    def fail(self, figure, source, reason="not found"):
        self.errors.append("%s: %s in %s" % (figure, reason, source))

    def lines(self, name):
        if name not in self.logs:
            path = os.path.join(self.log_dir, name)
            try:
                with open(path) as log:
                    self.logs[name] = log.read().splitlines()
            except OSError as error:
                self.fail("log", path, "cannot be read (%s)" % error.strerror)
                self.logs[name] = []
        return self.logs[name]

    def matches(self, name, message):
        pattern = self.messages[message]
        found = []
        for index, line in enumerate(self.lines(name)):
            match = pattern.search(line)
            if match:
                found.append((index, match))
        return found


def read_messages(path):
    messages = {}
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, pattern = line.split(None, 1)
            messages[name] = re.compile(pattern)
    return messages


def read_database(path, clocks, figures):
    cells = {}
    wire = {}
    clock_figures = {}
    try:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "cells":
                    cells[fields[1]] = fields[2]
                elif len(fields) == 3 and fields[0] == "wire":
                    wire[fields[1]] = fields[2]
                elif len(fields) >= 2 and fields[0] == "clock":
                    values = fields[2:]
                    clock_figures[fields[1]] = dict(zip(values[0::2], values[1::2]))
    except OSError as error:
        figures.fail("database figures", path, "cannot be read (%s)" % error.strerror)

    for kind, label, rule in KINDS:
        if not NUMBER.match(cells.get(kind, "")):
            figures.fail("cells, " + label, path)
    for kind in cells:
        if kind != "total" and kind not in [entry[0] for entry in KINDS]:
            figures.fail("cells, kind " + kind, path, "unknown kind")
    kinds_read = all(NUMBER.match(cells.get(kind, "")) for kind, label, rule in KINDS)
    if not NUMBER.match(cells.get("total", "")):
        figures.fail("cells in total", path)
    elif kinds_read:
        counted = sum(int(cells[kind]) for kind, label, rule in KINDS)
        if counted != int(cells["total"]):
            figures.fail("cells", path, "%d counted by kind against %s in total"
                         % (counted, cells["total"]))

    for key in ("length_um", "vias", "antenna_violations"):
        if not NUMBER.match(wire.get(key, "")):
            figures.fail("wire " + key, path)

    for clock in clocks:
        values = clock_figures.get(clock)
        if values is None:
            figures.fail("clock tree of " + clock, path)
            continue
        for field in CLOCK_FIELDS:
            if not NUMBER.match(values.get(field, "")):
                figures.fail("clock tree of %s, %s" % (clock, field), path)
        if values.get("srams", "0") != "0":
            for field in ("lead_min", "lead_max"):
                if not NUMBER.match(values.get(field, "")):
                    figures.fail("clock tree of %s, %s" % (clock, field), path)
    return cells, wire, clock_figures


def stage_timing(figures, corners):
    rows = []
    for stage, log, mode, label in TIMING_STAGES:
        for corner in corners:
            found = [TIMING_LINE.match(line) for line in figures.lines(log)]
            found = [entry for entry in found
                     if entry and (entry.group("mode"), entry.group("label"),
                                   entry.group("corner")) == (mode, label, corner)]
            if len(found) != 1:
                figures.fail("timing, %s at %s" % (stage, corner), log,
                             "%d lines of %s %s %s" % (len(found), mode, label, corner))
                continue
            values = [found[0].group(key) for key in ("setup", "setup_tns", "hold", "hold_tns")]
            if not all(NUMBER.match(value) for value in values):
                figures.fail("timing, %s at %s" % (stage, corner), log, "unreadable values")
                continue
            rows.append([stage, corner] + values)
    return rows


def global_route_overflow(figures):
    # Each figure belongs to the command above it in the log. The first route
    # is that of the first global_route command in the log, which routes every
    # net, and the figure after repair that of the last incremental route
    # after it. Routing inside the hook before that command does not count.
    log = "5_1_grt.log"
    command = ""
    commands = 0
    first = None
    last_incremental = None
    for line in figures.lines(log):
        if line.startswith("global_route"):
            command = line
            commands += 1
            if commands > 1 and "-end_incremental" in command:
                last_incremental = None
            continue
        found = figures.messages["overflow"].search(line)
        if not found or commands == 0:
            continue
        if commands == 1:
            if first is None:
                first = found
        elif "-end_incremental" in command:
            last_incremental = found

    rows = []
    for label, found in (("first route", first), ("after repair", last_incremental)):
        if found is None:
            figures.fail("global route overflow, " + label, log)
            continue
        rows.append([label, "%s tracks on %s gcell edges, %s"
                     % (found.group("tracks"), found.group("edges"), found.group("note"))])

    tightest = figures.matches(log, "tightest_area")
    if tightest:
        found = tightest[-1][1]
        rows.append(["tightest area", "%s um, %s%% of what detailed routing can fill, "
                     "%s%% of the die above 100%%"
                     % (found.group("area"), found.group("fill"), found.group("above"))])
    else:
        figures.fail("global route tightest area", log)
    return rows


def routing_results(figures):
    violations = []
    antennas = []
    for stage, log in ROUTE_STAGES:
        if stage != "global routing":
            found = figures.matches(log, "route_violations")
            if found:
                violations.append([stage, found[-1][1].group("count")])
            else:
                figures.fail("detailed routing violations, " + stage, log)

        found = figures.matches(log, "antenna_found")
        if not found:
            figures.fail("antenna repair, " + stage, log)
            continue
        jumpers = sum(int(entry.group("count"))
                      for index, entry in figures.matches(log, "antenna_jumpers"))
        diodes = sum(int(entry.group("count"))
                     for index, entry in figures.matches(log, "antenna_diodes"))
        antennas.append([stage, found[0][1].group("count"), str(jumpers), str(diodes)])
    return violations, antennas


def table(headers, rows, numeric):
    widths = [max(len(str(row[column])) for row in [headers] + rows)
              for column in range(len(headers))]
    rule = "  ".join("-" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column in numeric else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [line(headers), rule] + [line(row) for row in rows]


def section(title, body):
    return ["", title, "=" * len(title), ""] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    figures = Figures(args.logs, read_messages(args.messages))
    cells, wire, clocks = read_database(args.database, args.clock, figures)
    timing = stage_timing(figures, args.corner)
    overflow = global_route_overflow(figures)
    violations, antennas = routing_results(figures)

    if figures.errors:
        for error in figures.errors:
            print("ERROR " + error)
        print("%d figures cannot be read, so no report is written" % len(figures.errors))
        sys.exit(1)

    report = ["Routing figures of kilsyth_top, generated by scripts/route_figures.py",
              "from %s and %s" % (args.database, args.logs)]

    rows = [[label, cells[kind], rule] for kind, label, rule in KINDS]
    rows.append(["total", cells["total"], ""])
    report += section("Cells of the final database",
                      table(["Kind", "Cells", "Told apart by"], rows, {1}))

    rows = []
    for clock in args.clock:
        values = clocks[clock]
        if values["srams"] == "0":
            leads = ["no SRAM", ""]
        else:
            leads = [values["lead_min"], values["lead_max"]]
        rows.append([clock] + [values[field] for field in CLOCK_FIELDS] + leads)
    notes = ["",
             "Arrivals count from the clock edge at the pin, to the output of the clock's",
             "pad (Pad) and to the register clock pins (Min, Mean, Max). Buffers and",
             "levels count the buffers and inverters on the clock's paths, and the lead",
             "is the register mean less the arrival at each SRAM clock pin. The pad",
             "arrival includes the port net, which the extraction loads with the bond",
             "pad and the pad cell's pad pin."]
    report += section(
        "Clock trees, slow corner, extracted wires (ns)",
        table(["Clock", "Registers", "Buffers", "Levels", "Pad", "Min", "Mean", "Max",
               "Skew", "SRAM pins", "Lead min", "Lead max"], rows, set(range(1, 12))) + notes)

    report += section("Global routing", table(["Figure", "Value"], overflow, set()))

    rows = [["signal and clock wire", wire["length_um"] + " um"], ["vias", wire["vias"]],
            ["antenna violations", wire["antenna_violations"]]]
    report += section("Wiring of the final database", table(["Figure", "Value"], rows, set()))

    report += section("Detailed routing, violations at the end of each stage",
                      table(["Stage", "Violations"], violations, {1}))

    report += section("Antenna repair",
                      table(["Stage", "Violations found", "Jumpers", "Diodes"], antennas,
                            {1, 2, 3}))

    report += section(
        "Timing through the stages (ns)",
        table(["Stage", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"],
              timing, {2, 3, 4, 5}))

    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
