#!/usr/bin/env python3
# ==============================================================================
# clock_picture.py
# Picture of the clock trees by level
# ==============================================================================

import argparse
import collections
import sys

import numpy

from png_palette import write_indexed

BACKGROUND = (16, 20, 28)
GREYS = {
    "die": (200, 200, 200),
    "core": (120, 120, 120),
    "macro": (170, 170, 170),
    "keepout": (255, 255, 255),
    "gate": (255, 255, 255),
    "text": (230, 230, 230),
}

# One colour a level, from the pad down. Deeper levels share the last colour.
LEVELS = [
    (230, 25, 75),
    (245, 130, 48),
    (255, 225, 25),
    (191, 239, 69),
    (60, 180, 75),
    (66, 212, 244),
    (67, 99, 216),
    (176, 92, 255),
    (240, 50, 230),
    (250, 190, 212),
]

# Glyphs are 3 columns by 8 rows, with the baseline under row 5.
FONT = {
    "0": "000 111 101 101 101 111 000 000",
    "1": "000 010 110 010 010 111 000 000",
    "2": "000 111 001 111 100 111 000 000",
    "3": "000 111 001 111 001 111 000 000",
    "4": "000 101 101 111 001 001 000 000",
    "5": "000 111 100 111 001 111 000 000",
    "6": "000 111 100 111 101 111 000 000",
    "7": "000 111 001 001 001 001 000 000",
    "8": "000 111 101 111 101 111 000 000",
    "9": "000 111 101 111 001 111 000 000",
    "_": "000 000 000 000 000 000 111 000",
    "b": "100 100 110 101 101 110 000 000",
    "c": "000 000 011 100 100 011 000 000",
    "e": "000 000 010 111 100 011 000 000",
    "i": "010 000 110 010 010 111 000 000",
    "k": "100 100 101 110 110 101 000 000",
    "l": "110 010 010 010 010 111 000 000",
    "o": "000 000 010 101 101 010 000 000",
    "p": "000 000 110 101 101 110 100 100",
    "r": "000 000 101 110 100 100 000 000",
    "s": "000 000 011 110 011 110 000 000",
    "u": "000 000 101 101 101 011 000 000",
}


# ------------------------------------------------------------------------------
# Data file
# ------------------------------------------------------------------------------
def read_data(path):
    data = {"macro": [], "net": [], "buffer": [], "gate": []}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "core", "keepout"):
                data[kind] = [float(value) for value in fields[1:5]]
            elif kind == "macro":
                data[kind].append([float(value) for value in fields[1:5]])
            elif kind in ("net", "buffer", "gate"):
                numbers = [float(value) for value in fields[3:]]
                data[kind].append((fields[1], int(fields[2]), numbers))
            else:
                raise ValueError("%s: unknown line %r" % (path, line.strip()))
    for kind in ("die", "core", "keepout"):
        if kind not in data:
            raise ValueError("%s holds no %s box" % (path, kind))
    return data


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, die_width, die_height = die
        self.scale = (width - 1) / die_width
        self.width = width
        self.height = int(round(die_height * self.scale)) + 1
        self.colours = [BACKGROUND]
        self.pixels = numpy.zeros((self.height, self.width), dtype=numpy.uint8)

    def colour(self, rgb):
        if rgb not in self.colours:
            self.colours.append(rgb)
        return self.colours.index(rgb)

    def column(self, x):
        return numpy.rint((numpy.asarray(x) - self.x0) * self.scale).astype(int)

    def row(self, y):
        return self.height - 1 - numpy.rint((numpy.asarray(y) - self.y0) * self.scale).astype(int)

    def plot(self, columns, rows, rgb):
        inside = (columns >= 0) & (columns < self.width) & (rows >= 0) & (rows < self.height)
        self.pixels[rows[inside], columns[inside]] = self.colour(rgb)

    def lines(self, x1, y1, x2, y2, rgb):
        c1, r1, c2, r2 = self.column(x1), self.row(y1), self.column(x2), self.row(y2)
        steps = numpy.maximum(abs(c2 - c1), abs(r2 - r1)) + 1
        segment = numpy.repeat(numpy.arange(len(steps)), steps)
        position = numpy.arange(steps.sum()) - numpy.repeat(numpy.cumsum(steps) - steps, steps)
        fraction = position / numpy.maximum(steps - 1, 1)[segment]
        columns = numpy.rint(c1[segment] + fraction * (c2 - c1)[segment]).astype(int)
        rows = numpy.rint(r1[segment] + fraction * (r2 - r1)[segment]).astype(int)
        self.plot(columns, rows, rgb)

    def outline(self, box, rgb):
        x, y, width, height = box
        self.lines(numpy.array([x, x + width, x + width, x]), numpy.array([y, y, y + height, y + height]),
                   numpy.array([x + width, x + width, x, x]), numpy.array([y, y + height, y + height, y]), rgb)

    def fill(self, box, rgb, least=4):
        x, y, width, height = box
        left, right = int(self.column(x)), int(self.column(x + width))
        top, bottom = int(self.row(y + height)), int(self.row(y))
        grow = max(0, least - (right - left + 1))
        left, right = left - grow // 2, right + grow - grow // 2
        grow = max(0, least - (bottom - top + 1))
        top, bottom = top - grow // 2, bottom + grow - grow // 2
        self.block(top - 1, left - 1, bottom + 1, right + 1, BACKGROUND)
        self.block(top, left, bottom, right, rgb)

    def block(self, top, left, bottom, right, rgb):
        self.pixels[max(top, 0):bottom + 1, max(left, 0):right + 1] = self.colour(rgb)

    def hatch(self, box, rgb, spacing=8):
        x, y, width, height = box
        left, right = self.column(x), self.column(x + width)
        top, bottom = self.row(y + height), self.row(y)
        rows, columns = numpy.mgrid[top:bottom + 1, left:right + 1]
        diagonal = ((columns - left) + (bottom - rows)) % spacing == 0
        self.plot(columns[diagonal], rows[diagonal], rgb)
        self.outline(box, rgb)

    def text(self, column, row, words, rgb, size=2):
        for character in words:
            glyph = numpy.array([[bit == "1" for bit in line] for line in FONT[character].split()])
            glyph = numpy.kron(glyph, numpy.ones((size, size), dtype=bool))
            rows, columns = numpy.nonzero(glyph)
            self.plot(columns + column, rows + row, rgb)
            column += 4 * size


def level_colour(level):
    return LEVELS[min(level, len(LEVELS)) - 1]


def draw(data, width):
    canvas = Canvas(data["die"], width)

    # Floorplan
    canvas.outline(data["die"], GREYS["die"])
    canvas.outline(data["core"], GREYS["core"])
    for box in data["macro"]:
        canvas.outline(box, GREYS["macro"])
    canvas.hatch(data["keepout"], GREYS["keepout"])

    # The leaf levels hold most of the lines, so they are drawn first to keep
    # the trunk of every tree on top.
    levels = sorted({level for _, level, _ in data["net"] + data["buffer"]}, reverse=True)
    for level in levels:
        x1, y1, x2, y2 = [], [], [], []
        for _, net_level, points in data["net"]:
            if net_level == level:
                loads = len(points) // 2 - 1
                x1 += [points[0]] * loads
                y1 += [points[1]] * loads
                x2 += points[2::2]
                y2 += points[3::2]
        if x1:
            canvas.lines(numpy.array(x1), numpy.array(y1), numpy.array(x2), numpy.array(y2),
                         level_colour(level))

    # Cells
    for level in levels:
        for _, buffer_level, box in data["buffer"]:
            if buffer_level == level:
                canvas.fill(box, level_colour(level))
    margin = 3 / canvas.scale
    for _, _, (x, y, cell_width, cell_height) in data["gate"]:
        canvas.outline((x - margin, y - margin, cell_width + 2 * margin, cell_height + 2 * margin),
                       GREYS["gate"])

    # Clock names
    # The clock pads sit side by side, so the names are stacked at growing
    # distances from their pads, away from the die centre.
    roots = {}
    for clock, level, points in data["net"]:
        if level == 1:
            roots.setdefault(clock, points[:2])
    centre = data["die"][1] + data["die"][3] / 2
    for index, (clock, (x, y)) in enumerate(sorted(roots.items(), key=lambda item: item[1][0])):
        column, row = int(canvas.column(x)), int(canvas.row(y))
        reach = 24 + 20 * index
        end = row - reach if y > centre else row + reach
        canvas.block(min(row, end), column, max(row, end), column, GREYS["die"])
        canvas.text(column - 4 * len(clock), end - 16 if y > centre else end, clock, GREYS["text"])

    # Legend
    core_x, core_y, core_width, _ = data["core"]
    column = int(canvas.column(core_x + core_width)) - len(LEVELS) * 26
    row = int(canvas.row(core_y)) + 12
    for level in range(1, len(LEVELS) + 1):
        canvas.block(row + 2, column, row + 11, column + 9, level_colour(level))
        canvas.text(column + 13, row, str(level), GREYS["text"])
        column += 26
    return canvas


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def summary(data):
    counts = collections.defaultdict(lambda: [0, 0, 0])
    for slot, kind in enumerate(("net", "buffer", "gate")):
        for clock, level, _ in data[kind]:
            counts[(clock, level)][slot] += 1
    lines = ["%-10s %5s %6s %8s %6s" % ("clock", "level", "nets", "buffers", "gates")]
    for clock, level in sorted(counts):
        nets, buffers, gates = counts[(clock, level)]
        lines.append("%-10s %5d %6d %8d %6d" % (clock, level, nets, buffers, gates))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trees of the routed layout.")
    parser.add_argument("--data", required=True, help="clock tree data from clock_picture.tcl")
    parser.add_argument("--out", required=True, help="indexed PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    data = read_data(args.data)
    if not data["net"]:
        print("%s holds no clock net" % args.data)
        return 1
    canvas = draw(data, args.width)
    write_indexed(args.out, numpy.array(canvas.colours, dtype=numpy.uint8)[canvas.pixels])
    print(summary(data))
    return 0


if __name__ == "__main__":
    sys.exit(main())
