# ==============================================================================
# fill.py
# Tiled Activ, GatPoly and metal fill of the merged GDS
# ==============================================================================

import re
import time

import pya

start = time.time()

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# Values in um. Tiles are (width, height, gap) and are tried from the largest
# down, each in what the larger ones left free.

GRID              = 0.005
FILL_DATATYPE     = 22
THREADS           = 4
TILE              = 250.0

SEAL_SPACE        = 5.0     # Seal.b
CELL_SPACE        = 1.1     # GFil.d, GFil.e
PAD_OPENING_SPACE = 11.2    # Pad.d1R
POLY_END_CAP      = 0.2     # GFil.j
POLY_GAP          = 0.8     # GFil.c

POLY_SIDES = [4.8, 2.4, 1.4]

# Metal tiles run along each layer's routing direction, so that they fit the
# channels between wires. Fill keeps only the rule's 0.42 um from drawn metal
# (MFil.c). At 0.6 um the free Metal2 area of the window at (400, 800) um fell
# from 45% to 34%, with 12% drawn and 25% needed.
ACROSS = [(3.0, 3.0, 1.2), (4.0, 2.0, 0.5), (4.0, 1.5, 0.5), (4.0, 1.0, 0.5), (2.0, 1.0, 0.5), (1.0, 1.0, 0.5)]
ALONG = [(height, width, gap) for (width, height, gap) in ACROSS]

METALS = [
    # name       layer  space  tiles
    ("Metal1",    8,    0.42,  ACROSS),
    ("Metal2",    10,   0.42,  ALONG),
    ("Metal3",    30,   0.42,  ACROSS),
    ("Metal4",    50,   0.42,  ALONG),
    ("Metal5",    67,   0.42,  ACROSS),
    ("TopMetal2", 134,  3.0,   [(5.0, 5.0, 5.0)]),
]

# Metal5 and above may cross the keep-out.
BELOW_METAL5 = {"Metal1", "Metal2", "Metal3", "Metal4"}

VIA = re.compile(r"^VIA_")
SEAL = re.compile(r"^sealring")
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^(sg13g2_IOPad|bondpad_)")

# ------------------------------------------------------------------------------
# Layout and outlines
# ------------------------------------------------------------------------------
# The paths come in as KLayout's variables input and output, and the keep-out
# as keepout, its corners in um ("x1 y1 x2 y2").
layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


die = top.bbox()
die_area = die.area() * dbu * dbu

outlines = pya.Region()
macros = pya.Region()
pads = pya.Region()
cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if VIA.match(name) or SEAL.match(name):
        continue
    cells += 1
    outlines.insert(instance.bbox())
    if MACRO.match(name):
        macros.insert(instance.bbox())
    elif PAD.match(name):
        pads.insert(instance.bbox())
outlines.merge()
macros.merge()
pads.merge()

x1, y1, x2, y2 = [units(float(value)) for value in keepout.split()]  # noqa: F821
keep_out = pya.Region(pya.Box(x1, y1, x2, y2))

seal = drawn(39, 0)
seal.merge()
inside_seal = seal.holes().sized(-units(SEAL_SPACE + GRID))

openings = drawn(9, 0)
openings.merge()

print("Read %s with %d cells in %.0f s" % (top.name, cells, time.time() - start))

# ------------------------------------------------------------------------------
# Tiled area and clearance
# ------------------------------------------------------------------------------


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def tiled(inputs, domain=None, space=0.0):
    """Drawn area of the inputs, and the part of domain at least space from them."""
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.frame = die.to_dtype(dbu)
    names = []
    for number, (layer, datatype) in enumerate(inputs):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            names.append("in%d" % number)
            processor.input(names[-1], layout, top.cell_index(), index)
    free = pya.Region()
    area = Sum()
    processor.output("free", free)
    processor.output("area", area)
    script = "var shapes = %s; " % " + ".join(names)
    script += "_output(area, shapes.area(_tile.bbox) * %.12g); " % (dbu * dbu)
    if domain is not None:
        processor.input("domain", domain)
        processor.var("space", units(space + GRID))
        script += "_output(free, (domain & _tile) - shapes.sized(space));"
    processor.queue(script)
    processor.execute("clearance")
    free.merge()
    return area.value, free


# ------------------------------------------------------------------------------
# Fill placement
# ------------------------------------------------------------------------------
# fill_region sets the pattern origin of each free polygon on its own, so two
# polygons that lie close together can get tiles closer than the gap. Each
# tile's footprint therefore carries half the gap on every side, and the free
# area is grown by the smallest half gap, so that footprints never overlap.
#
# Those origins are also off the 5 nm grid. The free area is shrunk and the
# half gaps grown by one grid step, and the arrays are moved down onto the
# grid afterwards.


def fill_cell(name, shapes):
    cell = layout.create_cell(name + "_FILL_CELL")
    for (layer, box) in shapes:
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
    return cell


def half_gap(gap):
    return units(gap / 2 + GRID)


def place(region, cell, width, height, gap):
    """Fill region with cell and return the part that is still free."""
    half = half_gap(gap)
    footprint = pya.Box(-half, -half, units(width) + half, units(height) + half)
    row = pya.Vector(footprint.width(), 0)
    column = pya.Vector(0, footprint.height())
    parts = pya.Region()
    untouched = pya.Region()
    top.fill_region(region, cell.cell_index(), footprint, row, column, None, parts, pya.Vector(), untouched)
    return parts + untouched


def snap(cell):
    step = units(GRID)
    instances = [parent.child_inst() for parent in cell.each_parent_inst()]
    moved = 0
    for instance in instances:
        array = instance.cell_inst
        shift = pya.Vector(array.trans.disp.x % step, array.trans.disp.y % step)
        if shift != pya.Vector():
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(), array.trans.disp - shift)
            instance.cell_inst = array
            moved += 1
    return moved


def placed_area(cell, layer):
    shapes = pya.Region(cell.shapes(layout.layer(layer, FILL_DATATYPE)))
    number = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return number * shapes.area() * dbu * dbu


report = []

# ------------------------------------------------------------------------------
# Activ and GatPoly
# ------------------------------------------------------------------------------
# The fill stays off every cell outline, so no device layer lies over a cell.
# Each tile is a GatPoly square over an Activ square, 0.2 um inside it on
# every side (GFil.j), so the poly gap (GFil.c) also spaces the Activ.
device_domain = inside_seal - outlines.sized(units(CELL_SPACE)) \
    - openings.sized(units(PAD_OPENING_SPACE)) - keep_out.sized(units(CELL_SPACE))
device_domain = device_domain.sized(-units(GRID))
device_domain.merge()

activ_area, _ = tiled([(1, 0)])
poly_area, _ = tiled([(5, 0)])

region = device_domain.sized(half_gap(POLY_GAP))
moved = 0
activ_fill = 0.0
poly_fill = 0.0
for side in POLY_SIDES:
    poly = pya.Box(0, 0, units(side), units(side))
    activ = poly.enlarged(-units(POLY_END_CAP), -units(POLY_END_CAP))
    cell = fill_cell("ActGatP_%g" % side, [(5, poly), (1, activ)])
    region = place(region, cell, side, side, POLY_GAP)
    moved += snap(cell)
    activ_fill += placed_area(cell, 1)
    poly_fill += placed_area(cell, 5)

report.append(("Activ", activ_area, activ_fill))
report.append(("GatPoly", poly_area, poly_fill))
print("Activ and GatPoly filled, %d arrays moved onto the grid, %.0f s" % (moved, time.time() - start))

# ------------------------------------------------------------------------------
# Metals
# ------------------------------------------------------------------------------
for (name, layer, space, tiles) in METALS:
    blocked = macros + pads
    if name in BELOW_METAL5:
        blocked += keep_out
    domain = inside_seal - blocked.sized(units(space + GRID))
    area, free = tiled([(layer, 0), (layer, 2)], domain, space)
    print("%s clearance, %.0f s" % (name, time.time() - start))

    region = free.sized(min(half_gap(gap) for (_, _, gap) in tiles))

    moved = 0
    filled = 0.0
    for (width, height, gap) in tiles:
        box = pya.Box(0, 0, units(width), units(height))
        cell = fill_cell("%s_%gx%g" % (name, width, height), [(layer, box)])
        region = place(region, cell, width, height, gap)
        moved += snap(cell)
        filled += placed_area(cell, layer)

    report.append((name, area, filled))
    print("%s filled, %d arrays moved onto the grid, %.0f s" % (name, moved, time.time() - start))

# ------------------------------------------------------------------------------
# Report and output
# ------------------------------------------------------------------------------
print("%-10s %10s %10s %10s" % ("Layer", "Drawn %", "Fill %", "Total %"))
for (name, area, filled) in report:
    print("%-10s %10.2f %10.2f %10.2f" % (name, 100 * area / die_area, 100 * filled / die_area,
                                          100 * (area + filled) / die_area))

layout.write(output)  # noqa: F821
print("Fill written in %.0f s" % (time.time() - start))
