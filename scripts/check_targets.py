#!/usr/bin/env python3
# ==============================================================================
# check_targets.py
# Floorplan and scan targets of the placed layout
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION_TARGET = 0.53
# Timing repair in placement buffers about two points on top of the netlist.
PLACED_UTILIZATION_LIMIT = 0.55
SIDE_STEP = 30.24
KEEPOUT_SIDE = 200.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
GRID_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
SCAN_MASTERS = re.compile(r"^sg13g2_sdfr")
SIDES = ("north", "south", "east", "west")
# Spare cells against the logic cells, which is about 2% planned
SPARE_SHARE = (0.015, 0.025)
MACRO_HALO = 10.0
TIE_MASTERS = re.compile(r"^sg13g2_tie(lo|hi)$")
PIN_DIRECTIONS = {}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as file:
        text = re.sub(r"\\\n", " ", file.read())
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    masters = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")) + glob.glob(os.path.join(srams, "lef", "*.lef")):
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and kind:
                masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
                PIN_DIRECTIONS[name] = dict(re.findall(r"^\s*PIN\s+(\S+)(?:(?!^\s*END).)*?DIRECTION\s+(\w+)",
                                                       body, re.S | re.M))
    return masters


def read_def(path):
    with open(path) as file:
        text = file.read()
    layout = {"units": 1000.0, "die": None, "components": {}, "vias": {}, "wires": [], "placed_vias": [],
              "rows": [], "status": {}, "nets": {}}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout["units"] = float(units.group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            if layers:
                layout["vias"][name] = {layers.group(1), layers.group(2)}
            else:
                layout["vias"][name] = set(re.findall(r"\+ RECT (\S+)", body))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            layout["components"][name] = (match.group(2), int(match.group(3)) / scale,
                                          int(match.group(4)) / scale, match.group(5))
            layout["status"][name] = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)", statement).group(1)

    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1"
                                        r"\s+STEP\s+(\d+)", text, re.M):
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    for keyword in ("SPECIALNETS", "NETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
        if not section:
            continue
        for statement in section.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if not net:
                continue
            if keyword == "NETS":
                head = re.split(r"\+ ", statement)[0]
                layout["nets"][net.group(1)] = [(inst.replace("\\", ""), pin)
                                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
                read_wire(layout, net.group(1), part, scale)
    return layout


def read_wire(layout, net, part, scale):
    head = re.match(r"\s*(\w+)\s+(\d+)?", part)
    if not head or head.group(1) not in LOW_LAYERS | GRID_LAYERS:
        return
    layer = head.group(1)
    # Regular wiring carries no width in DEF, so the layers' minimum is taken.
    width = int(head.group(2)) / scale if head.group(2) else 0.2
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
    shape = re.search(r"\+ SHAPE (\w+)", part)
    tail = re.sub(r"\(.*?\)", " ", part).split()
    via = tail[-1] if tail and tail[-1] in layout["vias"] else None
    if len(points) >= 2 and width > 0:
        layout["wires"].append((net, layer, width, points, shape.group(1) if shape else "", part))
    if via and points:
        layout["placed_vias"].append((net, via, points[-1]))


def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) length (\d+)", line)
            if header:
                chains.append({"index": int(header.group(1)), "length": int(header.group(2)), "members": []})
            elif re.match(r"\s+\d+\s+\S+", line):
                chains[-1]["members"].append(line.split()[1])
    return chains


def read_report(path):
    figures = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(\S.*?)\s{2,}([-\d.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def read_pins(path):
    pins = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(north|south|east|west)\b", line)
            if match:
                name, high, low, _, side = match.groups()
                if high is None:
                    pins["u_pad_" + name] = side
                else:
                    for bit in range(int(low), int(high) + 1):
                        pins["u_pad_%s_%d" % (name, bit)] = side
    return pins


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def footprint(component, masters):
    master, x, y, orient = component
    _, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_box(points, width):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    half = width / 2
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(layout, masters, settings, report):
    faults = []
    core = [float(value) for value in settings["CORE_AREA"].split()]
    side = core[2] - core[0]
    if abs((core[3] - core[1]) - side) > 1e-3:
        faults.append("core is not square")
    cells = 0.0
    macros = 0.0
    spares = 0.0
    prefix = settings.get("SPARE_PREFIX", "spare_")
    for name, (master, *_) in layout["components"].items():
        kind, width, height = masters.get(master, ("", 0.0, 0.0))
        if kind == "BLOCK":
            macros += width * height
        elif kind == "CORE" and name.startswith(prefix):
            spares += width * height
        elif kind == "CORE" and not re.match(r"sg13g2_(fill|decap)", master):
            cells += width * height
    keepout = KEEPOUT_SIDE ** 2
    netlist = report.get("netlist cell area (um2)", float("inf"))
    utilization_side = math.sqrt((netlist + macros) / UTILIZATION_TARGET + keepout)
    macro_side = report.get("side for the macro arrangement (um)", float("inf"))
    needed = max(utilization_side, macro_side)
    placed = (cells + macros) / (side * side - keepout)
    print("  netlist cells %.0f um2, placed cells %.0f um2, macros %.0f um2" % (netlist, cells, macros))
    print("  core side %.2f um, needed %.2f um (53%% side %.2f, macro side %.2f), placed utilization %.1f %%"
          % (side, needed, utilization_side, macro_side, 100 * placed))
    print("  spare cells and ties %.0f um2, %.2f %% of the core" % (spares, 100 * spares / (side * side - keepout)))
    if side + 1e-3 < needed:
        faults.append("core side %.2f um is under the %.2f um needed" % (side, needed))
    if side > needed + SIDE_STEP + 1e-3:
        faults.append("core side %.2f um is more than one step over the %.2f um needed" % (side, needed))
    if placed > PLACED_UTILIZATION_LIMIT:
        faults.append("placed utilization %.1f %% is over %.0f %%" % (100 * placed, 100 * PLACED_UTILIZATION_LIMIT))
    if abs(report.get("core side (um)", -1.0) - side) > 0.01:
        faults.append("floorplan report core side differs from the settings")
    return faults


def check_keepout(layout, masters, settings):
    faults = []
    core = [float(value) for value in settings["CORE_AREA"].split()]
    keepout = (core[0], core[1], core[0] + KEEPOUT_SIDE, core[1] + KEEPOUT_SIDE)
    for name, component in layout["components"].items():
        if component[0] in masters and overlaps(footprint(component, masters), keepout):
            faults.append("cell %s lies in the keep-out" % name)
    for net, layer, width, points, _, _ in layout["wires"]:
        if layer in LOW_LAYERS and overlaps(wire_box(points, width), keepout):
            faults.append("wire of %s on %s crosses the keep-out" % (net, layer))
    for net, via, (x, y) in layout["placed_vias"]:
        if layout["vias"][via] & LOW_LAYERS and overlaps((x, y, x, y), keepout):
            faults.append("via %s of %s lies in the keep-out" % (via, net))
    return faults


def check_sides(layout, masters, pins):
    faults = []
    die = layout["die"]
    expected = dict(pins)
    for side in SIDES:
        for supply in ("vdd", "vss", "iovdd", "iovss"):
            expected["u_pad_%s_%s" % (supply, side)] = side
    counts = dict.fromkeys(SIDES, 0)
    for name, side in sorted(expected.items()):
        if name not in layout["components"]:
            faults.append("pad %s is missing" % name)
            continue
        box = footprint(layout["components"][name], masters)
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": center[0] - die[0], "east": die[2] - center[0],
                     "south": center[1] - die[1], "north": die[3] - center[1]}
        found = min(distances, key=distances.get)
        counts[found] += 1
        if found != side:
            faults.append("pad %s stands on the %s side, not the %s" % (name, found, side))
    for side, count in counts.items():
        if count != 14:
            faults.append("%d pads on the %s side, not 14" % (count, side))
    return faults


def check_orientation(layout, masters):
    faults = []
    for name, (master, _, _, orient) in layout["components"].items():
        if masters.get(master, ("",))[0] == "BLOCK" and orient not in ("N", "FS"):
            faults.append("macro %s stands %s, not R0 (N) or MX (FS)" % (name, orient))
    return faults


def check_layers(layout, settings):
    faults = []
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append("signal routing layers %s to %s leave Metal1 to Metal5" % (low, high))
    grid = set()
    for net, layer, width, points, shape, _ in layout["wires"]:
        special = shape != "" or net in ("VDD", "VSS")
        if not special and layer not in SIGNAL_LAYERS:
            faults.append("signal net %s is routed on %s" % (net, layer))
        if special and shape in ("STRIPE", "RING") and width > 0:
            grid.add(layer)
            if layer not in GRID_LAYERS:
                faults.append("grid wire of %s on %s" % (net, layer))
    for layer in sorted(GRID_LAYERS - grid):
        faults.append("no grid straps on %s" % layer)
    return faults


def check_chains(layout, chains, settings):
    faults = []
    prefix = settings.get("SPARE_PREFIX", "spare_")
    if len(chains) != CHAINS:
        faults.append("%d scan chains, not %d" % (len(chains), CHAINS))
    lengths = [len(chain["members"]) for chain in chains]
    for chain in chains:
        if chain["length"] != len(chain["members"]):
            faults.append("chain %d lists %d registers under a length of %d"
                          % (chain["index"], len(chain["members"]), chain["length"]))
        if any("meta_q" in member for member in chain["members"][-1:]):
            faults.append("chain %d ends on a synchronizer first stage" % chain["index"])
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths %d to %d differ by more than one" % (min(lengths), max(lengths)))
    scan = {name for name, component in layout["components"].items()
            if SCAN_MASTERS.match(component[0]) and not name.startswith(prefix)}
    listed = [member for chain in chains for member in chain["members"]]
    for member in listed:
        if member.startswith(prefix):
            faults.append("spare cell %s is in a scan chain" % member)
    if set(listed) != scan or len(listed) != len(scan):
        faults.append("chains hold %d registers, the layout %d scan registers" % (len(listed), len(scan)))
    print("  %d chains of %s registers" % (len(chains), "/".join(str(length) for length in lengths)))
    return faults


def check_spares(layout, masters, settings):
    faults = []
    prefix = settings.get("SPARE_PREFIX")
    mix = settings.get("SPARE_CELLS", "").split()
    reach = float(settings.get("SPARE_REACH", "0"))
    mouth = float(settings.get("SPARE_MOUTH", "0"))
    if not prefix or not mix or reach <= 0:
        return ["spare-cell settings SPARE_PREFIX, SPARE_CELLS and SPARE_REACH are missing"]

    # Groups and their mix
    groups = {}
    for name, component in layout["components"].items():
        match = re.match(r"^%s(\d+)_(\d+)_(\w+?)(_tie)?$" % re.escape(prefix), name)
        if name.startswith(prefix) and not match:
            faults.append("spare cell %s has no group name" % name)
            continue
        if match:
            group = groups.setdefault(match.group(1), {"spares": {}, "ties": {}})
            group["ties" if match.group(4) else "spares"][match.group(2)] = name
            if layout["status"].get(name) not in ("FIXED", "FIRM"):
                faults.append("spare cell %s is not fixed" % name)
    for number, group in sorted(groups.items()):
        kinds = sorted(layout["components"][name][0] for name in group["spares"].values())
        if kinds != sorted(mix):
            faults.append("spare group %s holds %s, not the mix of %d cells" % (number, " ".join(kinds), len(mix)))
        if sorted(group["ties"]) != sorted(group["spares"]):
            faults.append("spare group %s has %d ties for %d spares" % (number, len(group["ties"]), len(group["spares"])))

    spares = [name for group in groups.values() for name in group["spares"].values()]
    logic = sum(1 for name, (master, *_) in layout["components"].items()
                if masters.get(master, ("",))[0] == "CORE" and not name.startswith(prefix)
                and not TIE_MASTERS.match(master) and not re.match(r"sg13g2_(fill|decap)", master))
    share = len(spares) / logic if logic else 0.0
    print("  %d spare groups, %d spare cells, %.2f %% of %d logic cells" % (len(groups), len(spares), 100 * share, logic))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        faults.append("%d spare cells are %.2f %% of the logic cells, outside %.1f to %.1f %%"
                      % (len(spares), 100 * share, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))

    # Inputs tied, outputs open
    pins = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    for name in spares:
        master = layout["components"][name][0]
        for pin, direction in PIN_DIRECTIONS.get(master, {}).items():
            net = pins.get((name, pin))
            if direction == "INPUT":
                drivers = [inst for inst, _ in layout["nets"].get(net, [])
                           if inst in layout["components"] and TIE_MASTERS.match(layout["components"][inst][0])]
                if not drivers:
                    faults.append("spare input %s/%s is not tied" % (name, pin))
            elif direction == "OUTPUT" and net is not None and len(layout["nets"][net]) > 1:
                faults.append("spare output %s/%s drives net %s" % (name, pin, net))

    # Clear of macro halos and channel mouths
    blocks = [footprint(component, masters) for component in layout["components"].values()
              if masters.get(component[0], ("",))[0] == "BLOCK"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    column = [box for box in blocks if box[2] + 2 * MACRO_HALO >= core[2]]
    column_x = min((box[0] for box in column), default=core[2])
    bands = []
    for x1, y, x2 in sorted(layout["rows"], key=lambda row: row[1]):
        if x2 > column_x + mouth:
            if bands and bands[-1][1] >= y - 1e-3:
                bands[-1][1] = y + 3.78
            else:
                bands.append([y, y + 3.78])
    keep_clear = [(box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO) for box in blocks]
    keep_clear += [(column_x - mouth, y1, column_x + mouth, y2) for y1, y2 in bands]
    centers = []
    for number, group in sorted(groups.items()):
        boxes = [footprint(layout["components"][name], masters) for name in list(group["spares"].values())
                 + list(group["ties"].values())]
        for name, box in zip(list(group["spares"].values()) + list(group["ties"].values()), boxes):
            if any(overlaps(box, clear) for clear in keep_clear):
                faults.append("spare cell %s stands in a macro halo or a channel mouth" % name)
        centers.append((sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                        sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)))

    # Reach from every row site, sampled every 2 um along each row
    worst = (0.0, None)
    for x1, y, x2 in layout["rows"]:
        steps = max(1, int((x2 - x1) / 2.0))
        for step in range(steps + 1):
            x = x1 + (x2 - x1) * step / steps
            nearest = min((math.hypot(x - cx, y + 1.89 - cy) for cx, cy in centers), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, (x, y))
    if not layout["rows"]:
        faults.append("no rows in the layout")
    print("  largest distance from a row site to its nearest group %.1f um at (%.1f, %.1f)"
          % (worst[0], *(worst[1] or (0.0, 0.0))))
    if worst[0] > reach:
        faults.append("row site at (%.1f, %.1f) is %.1f um from the nearest spare group, over %.0f um"
                      % (worst[1][0], worst[1][1], worst[0], reach))
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    masters = read_lefs()
    layout = read_def(arguments.def_path)
    settings = read_settings(arguments.config)
    chains = read_chains(arguments.chains)
    report = read_report(arguments.report)
    pins = read_pins(arguments.pins)
    if not masters or not pins:
        print("FAIL setup: no LEF masters or no pin table found")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(layout, masters, settings, report)),
        ("keep-out", lambda: check_keepout(layout, masters, settings)),
        ("side", lambda: check_sides(layout, masters, pins)),
        ("orientation", lambda: check_orientation(layout, masters)),
        ("layer", lambda: check_layers(layout, settings)),
        ("chains", lambda: check_chains(layout, chains, settings)),
        ("spares", lambda: check_spares(layout, masters, settings)),
    ]
    missed = 0
    for name, check in checks:
        faults = check()
        for fault in faults[:20]:
            print("    %s" % fault)
        if len(faults) > 20:
            print("    and %d more" % (len(faults) - 20))
        print("%s %s" % ("FAIL" if faults else "PASS", name))
        missed += bool(faults)
    print("Targets met: %d of %d" % (len(checks) - missed, len(checks)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
