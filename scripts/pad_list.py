#!/usr/bin/env python3
# ==============================================================================
# pad_list.py
# Pad list and bond map from the routed DEF
# ==============================================================================

import argparse
import csv
import math
import re
import sys

PAD_MASTERS = re.compile(r"^sg13g2_IOPad")
BOND_MASTERS = re.compile(r"^bondpad_")
SUPPLY_DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "io", "IOVSS": "io"}
ROTATED = {"E", "W", "FE", "FW"}

# Pin 1 is the northernmost pad of the west side, and pins are counted
# counter-clockwise: west side north to south, south side west to east, east
# side south to north, north side east to west.
SIDE_ORDER = [
    ("west", lambda pad: -pad["y"]),
    ("south", lambda pad: pad["x"]),
    ("east", lambda pad: pad["y"]),
    ("north", lambda pad: -pad["x"]),
]

COLUMNS = ["pin", "signal", "side", "pad_cell", "instance", "x_um", "y_um", "supply_domain"]


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / scale for value in die.groups())

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match and (PAD_MASTERS.match(match.group(2)) or BOND_MASTERS.match(match.group(2))):
            components[match.group(1).replace("\\", "")] = {
                "master": match.group(2), "x": int(match.group(3)) / scale,
                "y": int(match.group(4)) / scale, "orient": match.group(5)}

    nets = {}
    bonds = {name for name, part in components.items() if BOND_MASTERS.match(part["master"])}
    for keyword in ("SPECIALNETS", "NETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
        if not section:
            continue
        for net, pins in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section.group(1), re.M):
            for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", pins):
                instance = instance.replace("\\", "")
                if instance in bonds:
                    nets[instance] = net.replace("\\", "")
    return die, components, nets


# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------
def centre(part, sizes):
    width, height = sizes[part["master"]]
    if part["orient"] in ROTATED:
        width, height = height, width
    return part["x"] + width / 2, part["y"] + height / 2


def side_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def pad_list(die, components, nets, sizes):
    cells, bonds = {}, {}
    for name, part in components.items():
        if part["master"] not in sizes:
            sys.exit("ERROR no size for %s in the LEF files" % part["master"])
        x, y = centre(part, sizes)
        if BOND_MASTERS.match(part["master"]):
            if name not in nets:
                sys.exit("ERROR bond pad %s is on no net" % name)
            bonds[name] = {"x": x, "y": y, "net": nets[name]}
        else:
            cells[name] = {"x": x, "y": y, "master": part["master"]}

    # Each bond pad belongs to the nearest pad cell, which it abuts.
    pads = []
    for bond in bonds.values():
        instance = min(cells, key=lambda name: math.hypot(cells[name]["x"] - bond["x"], cells[name]["y"] - bond["y"]))
        pads.append({"instance": instance, "cell": cells[instance]["master"], "signal": bond["net"],
                     "x": bond["x"], "y": bond["y"], "side": side_of(bond["x"], bond["y"], die),
                     "domain": SUPPLY_DOMAINS.get(bond["net"], "")})
    taken = [pad["instance"] for pad in pads]
    shared = sorted({name for name in taken if taken.count(name) > 1})
    bare = sorted(set(cells) - set(taken))
    if shared or bare:
        sys.exit("ERROR pad cells with more than one bond pad: %s; without one: %s"
                 % (" ".join(shared) or "none", " ".join(bare) or "none"))

    ordered = []
    for side, key in SIDE_ORDER:
        ordered += sorted((pad for pad in pads if pad["side"] == side), key=key)
    for number, pad in enumerate(ordered, 1):
        pad["pin"] = number
    return ordered


# ------------------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------------------
def write_csv(pads, path):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pad in pads:
            writer.writerow([pad["pin"], pad["signal"], pad["side"], pad["cell"], pad["instance"],
                             "%.3f" % pad["x"], "%.3f" % pad["y"], pad["domain"]])


def bond_map(pads):
    rows = [("Pin", "Side", "Signal", "Pad instance", "Pad cell")]
    for pad in pads:
        rows.append((str(pad["pin"]), pad["side"], "``%s``" % pad["signal"],
                     "``%s``" % pad["instance"], "``%s``" % pad["cell"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--table")
    parser.add_argument("--check")
    args = parser.parse_args()

    die, components, nets = read_def(args.def_file)
    pads = pad_list(die, components, nets, read_sizes(args.lef))
    if not pads:
        sys.exit("ERROR no bond pads in %s" % args.def_file)
    table = bond_map(pads)

    if args.csv:
        write_csv(pads, args.csv)
    if args.table:
        with open(args.table, "w") as file:
            file.write(table)
    if args.check:
        with open(args.check) as file:
            if table not in file.read():
                sys.exit("ERROR the bond map in %s is not the one that the layout gives" % args.check)
        print("The bond map in %s matches the layout" % args.check)
    if not (args.csv or args.table or args.check):
        sys.stdout.write(table)


if __name__ == "__main__":
    main()
