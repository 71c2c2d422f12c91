# Whole-die check of the one rule in the kit's DRC deck that involves the threshold layers: LVT (98/0),
# SLVT (97/0) and SRAMVT (110/0) may not overlap (VT.AUX.2). The sign-off's DRC runs the deck on a sample of
# the die's windows; this runs the rule on the whole GDS, where cells of different flavour abut.
# Run by KLayout: klayout -zz -r scripts/vt_overlap.py -rd gds=FILE [-rd report=FILE]

import os
import sys

import pya


def main():
    options = globals()
    path = options.get("gds")
    if not path or not os.path.exists(path):
        print("vt_overlap: FAIL: no GDS %s" % path)
        return 1
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("vt_overlap: FAIL: %d top cells" % len(tops))
        return 1
    top = tops[0]
    store = pya.DeepShapeStore()
    regions = {}
    for name, number in (("SLVT", 97), ("LVT", 98), ("SRAMVT", 110)):
        index = layout.find_layer(number, 0)
        regions[name] = pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region()
    if regions["LVT"].is_empty() and regions["SLVT"].is_empty():
        print("vt_overlap: FAIL: %s has no threshold layer at all" % path)
        return 1
    overlaps = (regions["LVT"] & regions["SLVT"]) + (regions["LVT"] & regions["SRAMVT"]) + \
        (regions["SLVT"] & regions["SRAMVT"])
    overlaps.merge()
    count = overlaps.count()
    dbu = layout.dbu
    lines = ["vt_overlap: %s: LVT %d shapes, SLVT %d, SRAMVT %d; overlaps %d" % (
        path, regions["LVT"].count(), regions["SLVT"].count(), regions["SRAMVT"].count(), count)]
    for polygon in list(overlaps.each())[:5]:
        box = polygon.bbox()
        lines.append("  overlap at (%.3f, %.3f) - (%.3f, %.3f)" % (box.left * dbu, box.bottom * dbu,
                                                                 box.right * dbu, box.top * dbu))
    lines.append("vt_overlap: %s" % ("PASS" if count == 0 else "FAIL: VT.AUX.2, threshold layers overlap"))
    if options.get("report"):
        with open(options["report"], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if count == 0 else 1


try:
    status = main()
except Exception as error:  # a check that cannot run fails
    print("vt_overlap: FAIL: %s" % error)
    status = 1
sys.exit(status)
