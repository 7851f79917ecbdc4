# ==============================================================================
# check_base_layers.py
# Base layers of a metal revision against the base GDS
# ==============================================================================

import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# A metal revision may change these layers on every datatype, fill and pins
# included. The numbers are those of the kit's layer map, sg13g2.map, and of
# its layer properties, sg13g2.lyp, both in libs.tech/klayout/tech.
METAL_LAYERS = {
    8:  "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}

THREADS = 4
TILE    = 200.0
SHOWN   = 5

KIT_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

lines = []


def say(text):
    print(text)
    sys.stdout.flush()
    lines.append(text)


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
def layer_names():
    """Layer name by (layer, datatype) from the kit's layer properties."""
    names = {}
    if not os.path.isfile(KIT_PROPERTIES):
        return names
    for entry in ElementTree.parse(KIT_PROPERTIES).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[int(match.group(1)), int(match.group(2))] = entry.findtext("name").split(".")[0]
    return names


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def contents(layout, top):
    """Layer index by (layer, datatype) of every layer with shapes under top."""
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[info.layer, info.datatype] = index
    return found


class Side:
    def __init__(self, name, path):
        self.name = name
        self.layout, self.top = read(path)
        self.layers = contents(self.layout, self.top)

    def index(self, key):
        return self.layers.get(key)


def strings(layout, top, index):
    found = set()
    if index is None:
        return found
    for cell in [top.cell_index()] + list(top.called_cells()):
        for shape in layout.cell(cell).shapes(index).each(pya.Shapes.STexts):
            found.add(shape.text_string)
    return found


def shape_count(top, index):
    if index is None:
        return 0
    return pya.Region(top.begin_shapes_rec(index)).count() + pya.Texts(top.begin_shapes_rec(index)).count()


# Texts are compared as squares, one set for each string, so that a text that
# moved or changed its string shows as XOR shapes of its own.
def spots(top, index, names):
    flat = pya.Texts()
    if index is not None:
        flat.insert(pya.Texts(top.begin_shapes_rec(index)))
    return {name: flat.with_text(name, False).polygons(1) for name in names}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def tiled_xor(base_side, revised_side, keys, names):
    """XOR regions of the shapes and of the texts of every layer in keys."""
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base_side.layout.dbu
    processor.tile_size(TILE, TILE)
    processor.frame = (base_side.top.bbox() + revised_side.top.bbox()).to_dtype(base_side.layout.dbu)

    # The processor reads the input regions only when it runs, so they are
    # kept here until then to avoid a crash on freed shapes.
    inputs = []
    shapes = {}
    texts = {}
    script = []
    for number, key in enumerate(keys):
        for side in (base_side, revised_side):
            name = "%s%d" % (side.name, number)
            if side.index(key) is None:
                inputs.append(pya.Region())
                processor.input(name, inputs[-1])
            else:
                processor.input(name, side.layout, side.top.cell_index(), side.index(key))
        shapes[key] = pya.Region()
        processor.output("xor%d" % number, shapes[key])
        script.append("_output(xor%d, (base%d ^ revised%d) & _tile);" % (number, number, number))

        base_spots = spots(base_side.top, base_side.index(key), names[key])
        revised_spots = spots(revised_side.top, revised_side.index(key), names[key])
        inputs += [base_spots, revised_spots]
        texts[key] = []
        for string_number, string in enumerate(sorted(names[key])):
            suffix = "%d_%d" % (number, string_number)
            processor.input("base_text" + suffix, base_spots[string])
            processor.input("revised_text" + suffix, revised_spots[string])
            texts[key].append(pya.Region())
            processor.output("text" + suffix, texts[key][-1])
            script.append("_output(text%s, (base_text%s ^ revised_text%s) & _tile);" % (suffix, suffix, suffix))

    processor.queue(" ".join(script))
    processor.execute("base layer XOR")
    return shapes, texts


def compare(base_path, revised_path):
    """Names of the differing layers, the number compared and other faults."""
    base_side = Side("base", base_path)
    revised_side = Side("revised", revised_path)
    say("Read %s and %s in %.0f s" % (base_path, revised_path, time.time() - start))

    faults = []
    if base_side.top.name != revised_side.top.name:
        faults.append("top cells differ (%s, %s)" % (base_side.top.name, revised_side.top.name))
    if base_side.top.bbox() != revised_side.top.bbox():
        faults.append("bounding boxes differ (%s, %s)" % (base_side.top.dbbox(), revised_side.top.dbbox()))
    if abs(base_side.layout.dbu - revised_side.layout.dbu) > 1e-9:
        faults.append("database units differ (%g, %g)" % (base_side.layout.dbu, revised_side.layout.dbu))
        return [], 0, faults

    keys = sorted(key for key in set(base_side.layers) | set(revised_side.layers)
                  if key[0] not in METAL_LAYERS)
    if not keys:
        faults.append("no layers to compare")
        return [], 0, faults

    names = {}
    for key in keys:
        names[key] = strings(base_side.layout, base_side.top, base_side.index(key)) \
            | strings(revised_side.layout, revised_side.top, revised_side.index(key))
    shapes, texts = tiled_xor(base_side, revised_side, keys, names)
    say("XOR of %d layers on %.0f um tiles in %.0f s" % (len(keys), TILE, time.time() - start))

    layer_name = layer_names()
    dbu = base_side.layout.dbu
    differing = []
    say("")
    say("%-22s %10s %10s %8s %14s  %s" % ("Layer", "Base", "Revised", "XOR", "XOR area um2", "Note"))
    for key in keys:
        label = ("%s %d/%d" % (layer_name.get(key, ""), key[0], key[1])).strip()
        region = shapes[key]
        region.merge()
        text_count = 0
        for text_region in texts[key]:
            text_region.merge()
            text_count += text_region.count()
        xor_count = region.count() + text_count

        note = ""
        if base_side.index(key) is None:
            note = "missing in base"
        elif revised_side.index(key) is None:
            note = "missing in revised"
        elif text_count:
            note = "%d texts differ" % text_count
        if xor_count or note:
            differing.append(label)
        say("%-22s %10d %10d %8d %14.3f  %s" % (label, shape_count(base_side.top, base_side.index(key)),
                                                shape_count(revised_side.top, revised_side.index(key)),
                                                xor_count, region.area() * dbu * dbu, note))
        for polygon in itertools.islice(region.each(), SHOWN):
            say("%-22s XOR at %s" % ("", polygon.bbox().to_dtype(dbu)))
    say("")
    return differing, len(keys), faults


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The paths come in as KLayout's variables base, revised and report (-rd).
# Every error ends in a FAIL line, so the check never passes by accident.
status = 1
try:
    differing, compared, faults = compare(base, revised)  # noqa: F821
    for fault in faults:
        say("ERROR %s" % fault)
    say("Compared in %.0f s with %d threads" % (time.time() - start, THREADS))
    if faults:
        say("FAIL base layers: %d of %d layers differ, %s" % (len(differing), compared, ", ".join(faults)))
    elif differing:
        say("FAIL base layers: %d of %d layers differ (%s)" % (len(differing), compared, ", ".join(differing)))
    else:
        say("PASS base layers: %d layers equal" % compared)
        status = 0
except Exception as error:
    say("ERROR %s: %s" % (type(error).__name__, error))
    say("FAIL base layers: check did not complete")

try:
    if globals().get("report"):
        with open(report, "w") as file:  # noqa: F821
            file.write("\n".join(lines) + "\n")
except OSError as error:
    print("ERROR cannot write the report: %s" % error)
    status = 1

sys.exit(status)
