# Deliberate test bug: one rectangle added to a GDS on a given layer, in place.
# Run by KLayout: klayout -zz -r tests/faults/add_gds_shape.py -rd gds=FILE -rd layer=LAYER/DATATYPE

import sys

import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given by -rd)
number, datatype = (int(part) for part in layer.split("/"))  # noqa: F821
top = layout.top_cells()[0]
box = top.bbox()
size = int(round(1.0 / layout.dbu))
top.shapes(layout.layer(number, datatype)).insert(
    pya.Box(box.center().x, box.center().y, box.center().x + size, box.center().y + size // 8))
layout.write(gds)  # noqa: F821
print("add_gds_shape: a 1 um wire added on %s at the middle of %s" % (layer, gds))  # noqa: F821
sys.exit(0)
