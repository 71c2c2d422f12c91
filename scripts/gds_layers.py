# Layer-by-layer comparison of two GDS files of the block: the masks that a change touches.
#
# Run by KLayout: klayout -zz -r scripts/gds_layers.py -rd before=A.gds -rd after=B.gds -rd report=FILE
#   [-rd lyp=LAYER_PROPERTIES] [-rd expect="NAME ..."] [-rd expect_texts="NAME ..."]
# The comparison goes cell by cell, which is exact for what each layer holds and quick on a block of a
# million shapes:
#   - the shapes and texts that the top cell holds itself (wires, vias drawn flat, pins, fill), layer by
#     layer, by XOR;
#   - the top cell's instances, matched by placement (transformation): an instance whose cell changed counts
#     on every layer where the two cells, each flattened, differ by XOR; an instance on one side only counts
#     on every layer that its cell draws;
#   - cells of the same name in both files, which must hold the same shapes on every layer.
# The report gives, for each layer, its name from the kit's layer properties, the top cell's changed area,
# the instances that change it, and the changed area in all. A layer whose shapes are equal but whose texts
# (labels) differ is listed apart, since it is no mask. The comparison ends in PASS when the layers whose
# shapes differ are exactly those named in 'expect', and those whose texts alone differ exactly those named
# in 'expect_texts' (none when not given), else in FAIL with the layers that differ but are not expected, or
# are expected but do not differ.

import os
import re
import sys
from collections import Counter, defaultdict

import pya


def names_from_lyp(path):
    names = {}
    if not path or not os.path.exists(path):
        return names
    text = open(path).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        # "M1 drawing" reads M1 and "M1 pin" M1.pin, so that a name is one word
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).replace(" drawing", "").replace(" ", ".")
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return tops[0]


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat(layout, cell, index, recursive):
    """Polygons and the sorted texts of one layer of a cell."""
    if index is None:
        return pya.Region(), []
    if recursive:
        region = pya.Region(cell.begin_shapes_rec(index))
        texts = sorted(str(text) for text in pya.Texts(cell.begin_shapes_rec(index)).each())
    else:
        region = pya.Region(cell.shapes(index))
        texts = sorted(str(text) for text in pya.Texts(cell.shapes(index)).each())
    return region, texts


def difference(layouts, cells, key, recursive):
    """XOR area (um2) and whether the texts differ, for one layer of a pair of cells."""
    regions, texts = [], []
    for layout, cell in zip(layouts, cells):
        if cell is None:
            regions.append(pya.Region())
            texts.append([])
            continue
        region, text = flat(layout, cell, layer_keys(layout).get(key), recursive)
        regions.append(region)
        texts.append(text)
    dbu = layouts[0].dbu
    return (regions[0] ^ regions[1]).area() * dbu * dbu, texts[0] != texts[1]


def placements(cell):
    """Instances of the top cell by placement: transformation (and array) to the names of their cells."""
    found = defaultdict(list)
    for instance in cell.each_inst():
        array = instance.cell_inst
        where = str(array.trans) if not array.is_regular_array() else "%s %s %s %d %d" % (
            array.trans, array.a, array.b, array.na, array.nb)
        found[where].append(instance.cell.name)
    return found


def main():
    options = globals()
    for key in ("before", "after", "report"):
        if key not in options:
            print("gds_layers: FAIL: -rd %s is missing" % key)
            return 1
    expected = set(options.get("expect", "").split())
    expected_texts = set(options.get("expect_texts", "").split())
    names = names_from_lyp(options.get("lyp", ""))
    paths = (options["before"], options["after"])

    layouts = []
    for path in paths:
        if not os.path.exists(path):
            print("gds_layers: FAIL: no file %s" % path)
            return 1
        layout = pya.Layout()
        layout.read(path)
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print("gds_layers: FAIL: database units differ (%g, %g)" % (layouts[0].dbu, layouts[1].dbu))
        return 1
    tops = [top_cell(layout, path) for layout, path in zip(layouts, paths)]
    keys = sorted(set(layer_keys(layouts[0])) | set(layer_keys(layouts[1])))

    top_area = {}
    top_texts = {}
    for key in keys:
        top_area[key], top_texts[key] = difference(layouts, tops, key, recursive=False)

    # instances matched by placement
    sides = [placements(top) for top in tops]
    pairs = Counter()
    for where in set(sides[0]) | set(sides[1]):
        before_cells = Counter(sides[0].get(where, []))
        after_cells = Counter(sides[1].get(where, []))
        gone = sorted((before_cells - after_cells).elements())
        new = sorted((after_cells - before_cells).elements())
        for index in range(max(len(gone), len(new))):
            pairs[(gone[index] if index < len(gone) else None, new[index] if index < len(new) else None)] += 1

    # cells of the same name must be equal
    for name in sorted({cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()}):
        if name == tops[0].name:
            continue
        cells = [layout.cell(name) for layout in layouts]
        for key in keys:
            area, texts = difference(layouts, cells, key, recursive=True)
            if area > 0 or texts:
                raise RuntimeError("cell %s differs between the files on layer %d/%d" % (name, key[0], key[1]))

    changed_instances = Counter()
    changed_area = Counter()
    changed_texts = Counter()
    examples = defaultdict(list)
    for (gone, new), count in sorted(pairs.items(), key=lambda item: (str(item[0][0]), str(item[0][1]))):
        cells = [layouts[0].cell(gone) if gone else None, layouts[1].cell(new) if new else None]
        for key in keys:
            area, texts = difference(layouts, cells, key, recursive=True)
            if area > 0 or texts:
                changed_instances[key] += count
                changed_area[key] += area * count
                changed_texts[key] += count if texts else 0
                if len(examples[key]) < 3:
                    examples[key].append("%s -> %s" % (gone or "none", new or "none"))

    lines = ["# Layers of %s (before) against %s (after), cell by cell" % paths,
             "# instance changes: %d placements whose cell changed, was added or was removed" % sum(pairs.values()),
             "%-14s %8s %14s %10s %14s  %-7s %s" % ("layer", "gds", "top xor um2", "instances", "cells xor um2",
                                                   "differs", "such as")]
    differ = []
    texts_only = []
    for key in keys:
        name = names.get(key, "%d/%d" % key)
        shapes = top_area[key] > 0 or changed_area[key] > 0
        texts = top_texts[key] or changed_texts[key] > 0
        if shapes:
            differ.append(name)
        elif texts:
            texts_only.append(name)
        lines.append("%-14s %8s %14.4f %10d %14.4f  %-7s %s" % (
            name, "%d/%d" % key, top_area[key], changed_instances[key], changed_area[key],
            "yes" if shapes else "texts" if texts else "no", "; ".join(examples[key])))
    unexpected = [name for name in differ if name not in expected]
    unexpected += [name for name in texts_only if name not in expected_texts]
    missing = sorted((expected - set(differ)) | (expected_texts - set(texts_only)))
    lines.append("layers whose shapes differ: %s" % (", ".join(differ) or "none"))
    lines.append("layers whose texts alone differ: %s" % (", ".join(texts_only) or "none"))
    verdict = "FAIL" if unexpected or missing else "PASS"
    if unexpected:
        lines.append("gds_layers: FAIL: layer %s differs and is not expected to" % ", ".join(unexpected))
    if missing:
        lines.append("gds_layers: FAIL: layer %s was expected to differ and does not" % ", ".join(missing))
    lines.append("gds_layers: %s" % verdict)
    with open(options["report"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


try:
    status = main()
except Exception as error:  # a comparison that cannot run fails
    print("gds_layers: FAIL: %s" % error)
    status = 1
sys.exit(status)
