# ==============================================================================
# make_base_layer_fault.py
# Copy of a GDS with one added rectangle
# ==============================================================================

# The paths come in as KLayout's variables input and output (-rd), the layer
# as layer ("1/0") and the rectangle as box, its corners in um ("x1 y1 x2 y2").

import sys

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()

number, datatype = (int(value) for value in layer.split("/"))  # noqa: F821
index = layout.layer(number, datatype)
x1, y1, x2, y2 = (float(value) for value in box.split())  # noqa: F821
rectangle = pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

# A rectangle that lies wholly on drawn shapes leaves the layer as it was, so
# such a spot is refused. It would let a broken check pass the broken case.
drawn = pya.Region(top.begin_shapes_rec_touching(index, rectangle))
if (pya.Region(rectangle) - drawn).is_empty():
    print("ERROR %s lies wholly on drawn %d/%d shapes" % (rectangle.to_dtype(layout.dbu), number, datatype))
    sys.exit(1)

top.shapes(index).insert(rectangle)
layout.write(output)  # noqa: F821
print("Added %s on %d/%d to %s in %s" % (rectangle.to_dtype(layout.dbu), number, datatype, top.name,
                                         output))  # noqa: F821
