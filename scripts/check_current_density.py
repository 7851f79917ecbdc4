#!/usr/bin/env python3
# ==============================================================================
# check_current_density.py
# Grid currents against the technology's DC current limits
# ==============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10000
# The IR solver merges nodes that lie closer than its node pitch, at most
# 10 um, so a via's rows can sit a few um off the via itself.
VIA_REACH_UM = 10.0
SHOWN = 10
BOX = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACE = r"\+\s*(?:PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
VIA_KEYS = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
            "ORIGIN", "OFFSET", "PATTERN")

# DEF orientation as a rotation about the origin
ROTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for ix in range(box[0] // BIN, box[2] // BIN + 1):
            for iy in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[ix, iy].append(item)

    def near(self, box):
        found = set()
        for ix in range(int(box[0]) // BIN, int(box[2]) // BIN + 1):
            for iy in range(int(box[1]) // BIN, int(box[3]) // BIN + 1):
                found.update(self.bins.get((ix, iy), ()))
        return found


def rotate(box, orient):
    turn = ROTATIONS[orient]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------
def generated_via(params, scale):
    """Metal shapes and cut count of a via given by its rule parameters."""
    number = lambda key, index: int(round(float(params[key][index]) * scale))
    bottom, cut, top = params["LAYERS"]
    rows, cols = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
    if "PATTERN" in params:
        raise ValueError("cut patterns are not handled")
    width = cols * number("CUTSIZE", 0) + (cols - 1) * number("CUTSPACING", 0)
    height = rows * number("CUTSIZE", 1) + (rows - 1) * number("CUTSPACING", 1)
    cx = number("ORIGIN", 0) if "ORIGIN" in params else 0
    cy = number("ORIGIN", 1) if "ORIGIN" in params else 0
    shapes = []
    for layer, first in ((bottom, 0), (top, 2)):
        ex, ey = number("ENCLOSURE", first), number("ENCLOSURE", first + 1)
        ox = number("OFFSET", first) if "OFFSET" in params else 0
        oy = number("OFFSET", first + 1) if "OFFSET" in params else 0
        shapes.append((layer, (cx + ox - width // 2 - ex, cy + oy - height // 2 - ey,
                               cx + ox - width // 2 + width + ex, cy + oy - height // 2 + height + ey)))
    return make_via(shapes, cut, rows * cols)


def drawn_via(rects, layers):
    """Metal shapes and cut count of a via drawn as rectangles."""
    cuts = [layer for layer, _ in rects if layers.get(layer, ("", None))[0] == "CUT"]
    if len(set(cuts)) != 1:
        raise ValueError("no single cut layer")
    shapes = [(layer, box) for layer, box in rects if layer != cuts[0]]
    return make_via(shapes, cuts[0], len(cuts))


def make_via(shapes, cut, cuts):
    box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
           max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
    return {"shapes": shapes, "cut": cut, "cuts": cuts, "box": box}


def read_via_params(tokens):
    params, key = {}, None
    for token in tokens:
        if token in VIA_KEYS:
            key = token
            params[key] = []
        elif key and token not in ("+", ";"):
            params[key].append(token)
    return params


# ------------------------------------------------------------------------------
# Technology and cell views
# ------------------------------------------------------------------------------
def read_lefs(paths, scale):
    tech = {"layers": {}, "order": [], "vias": {}, "macros": {}}
    texts = []
    for path in paths:
        with open(path) as file:
            texts.append(re.sub(r"#.*", "", file.read()))

    for text in texts:
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            limit = None
            if "DCCURRENTDENSITY" in body:
                match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
                limit = float(match.group(1)) if match else "table"
            if name not in tech["layers"]:
                tech["order"].append(name)
            tech["layers"][name] = (kind.group(1) if kind else "", limit)

    for text in texts:
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if "VIARULE" in body:
                tech["vias"][name] = generated_via(read_via_params(body.split()), scale)
                continue
            rects, layer = [], None
            for statement in body.split(";"):
                words = statement.split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT":
                    values = [int(round(float(value) * scale)) for value in words[-4:]]
                    rects.append((layer, tuple(values)))
            tech["vias"][name] = drawn_via(rects, tech["layers"])

        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M))
            tech["macros"][name] = {
                "class": kind.group(1) if kind else "",
                "size": tuple(int(round(float(value) * scale)) for value in size.groups()),
                "origin": tuple(int(round(float(value) * scale)) for value in origin.groups())
                if origin else (0, 0),
                "pins": pins,
            }
    return tech


def pin_shapes(tech, master, pin, scale):
    """Metal shapes of a macro pin in the macro's own coordinates."""
    body = tech["macros"][master]["pins"][pin]
    if isinstance(body, list):
        return body
    shapes, layer = [], None
    ox, oy = tech["macros"][master]["origin"]
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [int(round(float(value) * scale)) for value in words[-4:]]
            shapes.append((layer, (values[0] + ox, values[1] + oy, values[2] + ox, values[3] + oy)))
        elif words[0] == "VIA":
            x, y = (int(round(float(value) * scale)) for value in words[-3:-1])
            for via_layer, box in tech["vias"][words[-1]]["shapes"]:
                shapes.append((via_layer, shift(box, x + ox, y + oy)))
        elif words[0] == "POLYGON":
            raise ValueError("polygon pin shapes of %s %s are not handled" % (master, pin))
    tech["macros"][master]["pins"][pin] = shapes
    return shapes


# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return re.sub(r"#.*", "", match.group(1)) if match else ""


def read_point(tokens, i, previous):
    """One ( x y [ext] ) point, with * for the previous coordinate."""
    close = tokens.index(")", i)
    x, y = tokens[i + 1], tokens[i + 2]
    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
    return point, close + 1


class Grid:
    """Wires, pins and vias of one supply net."""

    def __init__(self):
        self.shapes = defaultdict(Index)
        self.cells = defaultdict(Index)
        self.vias = []
        self.via_index = defaultdict(Index)

    def add_shape(self, layer, box, cell=False):
        (self.cells if cell else self.shapes)[layer].add(box, box)

    def add_via(self, via, name, x, y):
        for layer, box in via["shapes"]:
            self.add_shape(layer, shift(box, x, y))
        self.vias.append({"name": name, "at": (x, y), "cut": via["cut"], "cuts": via["cuts"],
                          "box": shift(via["box"], x, y), "current": 0.0, "rows": 0})
        self.via_index[via["cut"]].add(self.vias[-1]["box"], len(self.vias) - 1)


def read_wiring(grid, tokens, vias, problems, net):
    layer = width = last = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, width, last = tokens[i], int(tokens[i + 1]), None
                i += 2
            elif keyword == "SHIELD":
                layer, width, last = tokens[i + 1], int(tokens[i + 2]), None
                i += 3
            elif keyword == "RECT":
                layer = tokens[i]
                i += 4 if tokens[i + 1] == "+" else 1
                first, i = read_point(tokens, i, None)
                second, i = read_point(tokens, i, first)
                grid.add_shape(layer, (min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1])))
            elif keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ESTCAP", "PATTERN",
                             "ORIGINAL", "VOLTAGE", "FIXEDBUMP"):
                i += 1
            else:
                problems["unparsed"].append("%s: special wiring keyword %s is not handled" % (net, keyword))
                return
        elif token == "NEW":
            layer, width, last = tokens[i + 1], int(tokens[i + 2]), None
            i += 3
        elif token == "(":
            point, i = read_point(tokens, i, last)
            if last and width:
                edge = width // 2
                low = (min(last[0], point[0]), min(last[1], point[1]))
                high = (max(last[0], point[0]), max(last[1], point[1]))
                if last[0] == point[0]:
                    box = (point[0] - edge, low[1], point[0] - edge + width, high[1])
                elif last[1] == point[1]:
                    box = (low[0], point[1] - edge, high[0], point[1] - edge + width)
                else:
                    problems["unparsed"].append("%s: diagonal %s wire at %s" % (net, layer, point))
                    box = None
                if box:
                    grid.add_shape(layer, box)
            last = point
        elif token == "MASK":
            i += 2
        elif token in vias:
            count, step = (1, 1), (0, 0)
            if tokens[i + 1:i + 2] == ["DO"]:
                count = (int(tokens[i + 2]), int(tokens[i + 4]))
                step = (int(tokens[i + 6]), int(tokens[i + 7]))
                i += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    grid.add_via(vias[token], token, last[0] + column * step[0], last[1] + row * step[1])
            i += 1
        else:
            problems["unparsed"].append("%s: special wiring token %s is not handled" % (net, token))
            return


def read_def(path, nets, scale, tech, problems):
    with open(path) as file:
        text = file.read()

    # Vias of the design over those of the technology
    vias = dict(tech["vias"])
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section(text, "VIAS"), re.S):
        if "VIARULE" in body:
            vias[name] = generated_via(read_via_params(body.split()), 1)
        else:
            rects = []
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+" + BOX, body):
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            vias[name] = drawn_via(rects, tech["layers"])

    # Connections and wiring of each supply net
    grids, wildcards, named = {}, defaultdict(list), defaultdict(list)
    special = section(text, "SPECIALNETS")
    for net in nets:
        match = re.search(r"^\s*-\s+%s\s(.*?);" % re.escape(net), special, re.S | re.M)
        if not match:
            problems["no net"].append("%s: no special net of that name in %s" % (net, path))
            continue
        grids[net] = Grid()
        head, _, wiring = match.group(1).partition("+")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "*":
                wildcards[pin].append(net)
            elif instance != "PIN":
                named[instance].append((pin, net))
        tokens = re.sub(r"([()])", r" \1 ", "+" + wiring).split()
        read_wiring(grids[net], tokens, vias, problems, net)

    # Block pins, which sign-off turns into wires
    for pin, net, body in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.S):
        if net not in grids:
            continue
        for port in re.split(r"\+\s*PORT\b", body):
            place = re.search(PLACE, port)
            if "POLYGON" in port or re.search(r"\+\s*VIA\b", port):
                problems["unparsed"].append("%s: pin %s has shapes that are not handled" % (net, pin))
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s*LAYER\s+(\S+)[^(]*" + BOX, port):
                if not place:
                    problems["unparsed"].append("%s: pin %s is not placed" % (net, pin))
                    continue
                box = rotate((int(x0), int(y0), int(x1), int(y1)), place.group(3))
                grids[net].add_shape(layer, shift(box, int(place.group(1)), int(place.group(2))))

    # Pins of the placed cells, pads and macros
    for instance, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
        place = re.search(PLACE, rest)
        if not place:
            continue
        if master not in tech["macros"]:
            problems["no view"].append("%s: master %s is in no LEF" % (instance, master))
            continue
        pins = tech["macros"][master]["pins"]
        joined = [(pin, net) for pin in pins for net in wildcards.get(pin, [])] + named.get(instance, [])
        if not joined:
            continue
        cell = tech["macros"][master]["class"] == "CORE"
        width, height = tech["macros"][master]["size"]
        outline = rotate((0, 0, width, height), place.group(3))
        dx, dy = int(place.group(1)) - outline[0], int(place.group(2)) - outline[1]
        for pin, net in joined:
            if pin not in pins:
                problems["no view"].append("%s: %s has no pin %s" % (instance, master, pin))
                continue
            for layer, box in pin_shapes(tech, master, pin, scale):
                grids[net].add_shape(layer, shift(rotate(box, place.group(3)), dx, dy), cell)
    return grids


# ------------------------------------------------------------------------------
# Segments and vias
# ------------------------------------------------------------------------------
def merged_extent(intervals, low, high):
    """Length of the run of touching intervals that holds low to high."""
    run = None
    for first, last in sorted(intervals):
        if run and first <= run[1]:
            run[1] = max(run[1], last)
            continue
        if run and run[0] <= low and high <= run[1]:
            break
        run = [first, last]
    if run and run[0] <= low and high <= run[1]:
        return run[1] - run[0]
    return None


def wire_width(indexes, start, end):
    """Narrowest cross-section of the net's metal along a wire segment.

    The solver cuts the merged metal into rectangles and joins nodes inside
    each one, so a segment runs mostly along x or y and its width is taken
    across that direction, as the solver takes it.
    """
    along = 0 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 1
    across = 1 - along
    low, high = sorted((start[along], end[along]))
    side_low, side_high = sorted((start[across], end[across]))
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    spans = []
    for index in indexes:
        for shape in index.near(box):
            if shape[along] <= high and shape[along + 2] >= low:
                spans.append((shape[along], shape[along + 2], shape[across], shape[across + 2]))

    marks = sorted({low, high} | {span[i] for span in spans for i in (0, 1) if low < span[i] < high})
    pieces = list(zip(marks, marks[1:])) or [(low, high)]
    width = None
    for left, right in pieces:
        sides = [(span[2], span[3]) for span in spans if span[0] <= left and right <= span[1]]
        local = merged_extent(sides, side_low, side_high)
        if local is None:
            return None
        width = local if width is None else min(width, local)
    return width


def touching(index, box):
    return [shape for shape in index.near(box)
            if shape[0] <= box[2] and shape[2] >= box[0] and shape[1] <= box[3] and shape[3] >= box[1]]


def rail_width(grid, layer, start, end):
    """Width of the narrowest grid wire under the cell pins a segment runs in."""
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    pins = touching(grid.cells[layer], box) + [box]
    area = (min(pin[0] for pin in pins), min(pin[1] for pin in pins),
            max(pin[2] for pin in pins), max(pin[3] for pin in pins))
    wires = touching(grid.shapes[layer], area)
    return min((min(wire[2] - wire[0], wire[3] - wire[1]) for wire in wires), default=None)


def nearest_via(grid, cut, start, end, reach):
    mx, my = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
    best = None
    for item in grid.via_index[cut].near((mx - reach, my - reach, mx + reach, my + reach)):
        box = grid.vias[item]["box"]
        distance = math.hypot(max(box[0] - mx, 0, mx - box[2]), max(box[1] - my, 0, my - box[3]))
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, item)
    return None if best is None else grid.vias[best[1]]


def cut_between(tech, first, second):
    order = tech["order"]
    if first not in order or second not in order:
        return None
    low, high = sorted((order.index(first), order.index(second)))
    routing = [name for name in order[low:high + 1] if tech["layers"][name][0] == "ROUTING"]
    cuts = [name for name in order[low:high + 1] if tech["layers"][name][0] == "CUT"]
    return cuts[0] if len(routing) == 2 and len(cuts) == 1 else None


def limit_of(tech, layer, problems, net):
    limit = tech["layers"].get(layer, (None, None))[1]
    if not isinstance(limit, float):
        problems["no limit"].append("%s: layer %s has no DCCURRENTDENSITY AVERAGE value" % (net, layer))
        return None
    return limit


def judge_net(net, path, grid, tech, scale, problems):
    """Density of every segment and via of one net against its limit."""
    results = []
    reach = VIA_REACH_UM * scale
    at = lambda point: "(%.3f, %.3f)" % (point[0] / scale, point[1] / scale)
    with open(path) as file:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(file, 1)
                 if not line.startswith("#")]
    if not lines or lines[0][1].split(",") != HEADER:
        problems["unparsed"].append("%s: %s does not start with the solver's header" % (net, path))
        return results

    for number, line in lines[1:]:
        try:
            layer0, x0, y0, layer1, x1, y1, current = line.split(",")
            start = (int(round(float(x0) * scale)), int(round(float(y0) * scale)))
            end = (int(round(float(x1) * scale)), int(round(float(y1) * scale)))
            milliamps = abs(float(current)) * 1000.0
        except ValueError:
            problems["unparsed"].append("%s: line %d of %s: %s" % (net, number, path, line))
            continue

        if layer0 == layer1:
            limit = limit_of(tech, layer0, problems, net)
            if limit is None:
                continue
            width, basis = wire_width([grid.shapes[layer0]], start, end), ""
            # The solver chains a rail's nodes through the pin fingers of the
            # cells on it, so a finger piece can carry the rail's current. Such
            # a piece is judged on the grid wire it touches.
            if width is None and wire_width([grid.shapes[layer0], grid.cells[layer0]], start, end):
                width, basis = rail_width(grid, layer0, start, end), " rail"
            if not width:
                problems["no shape"].append("%s %s: segment %s to %s lies on no shape of the net"
                                            % (net, layer0, at(start), at(end)))
                continue
            density = milliamps / (width / scale)
            results.append((density / limit, layer0, milliamps, "%.3f um%s" % (width / scale, basis),
                            density, limit, "%s to %s" % (at(start), at(end))))
            continue

        cut = cut_between(tech, layer0, layer1)
        if cut is None:
            problems["no cut layer"].append("%s: no single cut layer between %s and %s"
                                            % (net, layer0, layer1))
            continue
        if limit_of(tech, cut, problems, net) is None:
            continue
        via = nearest_via(grid, cut, start, end, reach)
        if via is None:
            problems["no via"].append("%s: no %s via within %.0f um of %s to %s"
                                      % (net, cut, VIA_REACH_UM, at(start), at(end)))
            continue
        via["current"] += milliamps
        via["rows"] += 1

    # The solver splits a large via array into several resistors, so a via is
    # judged on the sum of its rows spread over all of its cuts.
    for via in grid.vias:
        if via["rows"]:
            limit = tech["layers"][via["cut"]][1]
            density = via["current"] / via["cuts"]
            results.append((density / limit, via["cut"], via["current"], "%d cuts" % via["cuts"],
                            density, limit, "%s %s" % (via["name"], at(via["at"]))))
    return results


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(net, results, tech, worst, problems):
    by_layer = defaultdict(list)
    for result in results:
        by_layer[result[1]].append(result)
    summary = []
    for layer in tech["order"]:
        if layer not in by_layer:
            continue
        items = sorted(by_layer[layer], key=lambda result: -result[0])
        routing = tech["layers"][layer][0] == "ROUTING"
        unit = "mA/um" if routing else "mA/cut"
        print("%s %s: %d %s, limit %g %s" % (net, layer, len(items), "segments" if routing else "vias",
                                            items[0][5], unit))
        print("  %12s %14s %10s %8s  %s" % ("current mA", "width/cuts", unit, "ratio", "place (um)"))
        for ratio, _, milliamps, size, density, _, place in items[:worst]:
            print("  %12.4f %14s %10.4f %8.3f  %s" % (milliamps, size, density, ratio, place))
        over = [item for item in items if item[0] > 1.0]
        for ratio, _, milliamps, size, _, _, place in over:
            problems["over limit"].append("%s %s %s: %.4f mA on %s, ratio %.3f"
                                          % (net, layer, place, milliamps, size, ratio))
        summary.append((net, layer, len(items), "%g %s" % (items[0][5], unit), items[0][0], len(over)))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Check the power grid's currents against the DC limits.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--ir", required=True, help="sign-off folder holding NET.current.csv")
    parser.add_argument("--net", action="append", required=True, help="supply net, once each")
    parser.add_argument("--worst", type=int, default=5, help="items listed per layer")
    args = parser.parse_args()

    problems = defaultdict(list)
    try:
        with open(args.layout) as file:
            units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", file.read(100000))
        scale = int(units.group(1))
        tech = read_lefs(args.lef, scale)
        grids = read_def(args.layout, args.net, scale, tech, problems)
    except (OSError, AttributeError, IndexError, KeyError, ValueError) as error:
        print("FAIL: cannot read the layout or its views: %s" % error)
        return 1

    print("Limits from DCCURRENTDENSITY AVERAGE in %s, currents from %s" % (args.lef[0], args.ir))
    summary = []
    for net in args.net:
        if net not in grids:
            continue
        try:
            results = judge_net(net, os.path.join(args.ir, "%s.current.csv" % net), grids.pop(net),
                                tech, scale, problems)
        except OSError as error:
            problems["cannot read"].append("%s: %s" % (net, error))
            continue
        summary += report(net, results, tech, args.worst, problems)

    print()
    print("%-6s %-10s %8s %12s %8s %6s" % ("Net", "Layer", "Items", "Limit", "Worst", "Over"))
    for net, layer, count, limit, ratio, over in summary:
        print("%-6s %-10s %8d %12s %8.3f %6d" % (net, layer, count, limit, ratio, over))
    for kind, messages in sorted(problems.items()):
        for message in messages[:SHOWN]:
            print("ERROR %s: %s" % (kind, message))
        if len(messages) > SHOWN:
            print("ERROR %s: %d more" % (kind, len(messages) - SHOWN))

    over = len(problems["over limit"])
    unresolved = sum(len(messages) for messages in problems.values()) - over
    if over or unresolved or not summary:
        print("FAIL: %d over the limit, %d not resolved" % (over, unresolved))
        return 1
    worst = max(summary, key=lambda item: item[4])
    print("PASS: worst ratio %.3f on %s %s" % (worst[4], worst[0], worst[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
