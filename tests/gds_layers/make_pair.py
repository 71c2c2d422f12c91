# Two small GDS files for the self-test of scripts/gds_layers.py: a cell placed twice in a top cell, with a
# wire on M2 and a text on M1.pin. In the second file one placement takes a twin cell that differs only on
# the LVT layer (98/0), as a threshold swap does.
# Run by KLayout: klayout -zz -r tests/gds_layers/make_pair.py -rd folder=FOLDER

import os

import pya


def cell(layout, name, vt_layer):
    made = layout.create_cell(name)
    made.shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 400, 100))
    made.shapes(layout.layer(19, 251)).insert(pya.Text("A", pya.Trans(pya.Point(50, 50))))
    if vt_layer:
        made.shapes(layout.layer(98, 0)).insert(pya.Box(0, 0, 400, 1080))
    return made


def block(path, second_lvt):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    low = cell(layout, "INV_L", True)
    other = cell(layout, "INV_R", False) if not second_lvt else low
    top.insert(pya.CellInstArray(low.cell_index(), pya.Trans(pya.Point(0, 0))))
    top.insert(pya.CellInstArray(other.cell_index(), pya.Trans(pya.Point(2000, 0))))
    top.shapes(layout.layer(20, 0)).insert(pya.Box(0, 200, 4000, 272))
    layout.write(path)


folder = globals().get("folder", ".")
os.makedirs(folder, exist_ok=True)
block(os.path.join(folder, "before.gds"), True)
block(os.path.join(folder, "after.gds"), False)
print("make_pair: before.gds and after.gds in %s" % folder)
