#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: macros, keep-out, cell density and pins, without wires."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    db = lay = None

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)", re.I)
BIN = 2.16
DENSITY_STEPS = [0.0, 0.3, 0.5, 0.7]
DENSITY_COLOURS = ["#e4efe4", "#c3dec3", "#9cc79c", "#6fa96f"]
INTERFACES = [
    ("fe_ (front end)", re.compile(r"^fe_"), "#1f5fbf"),
    ("ls_ (load-store)", re.compile(r"^ls_"), "#1d8a3a"),
    ("ring_, scan_, rst_n", re.compile(r"^(ring_|scan_|rst_n$)"), "#8a3fa8"),
    ("clk", re.compile(r"^clk$"), "#d01c1c"),
]
OTHER_PIN = "#606060"
TICK = 3.0
CLOCK_TICK = 6.0


class PictureError(Exception):
    pass


# kit LEFs

def read_lef_macros(paths):
    """Size, class and signal pin box of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size:
                continue
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append([float(value) for value in rect.groups()])
            macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": kind.group(1).split() if kind else [], "pins": pins}
    return macros


def pin_side(macro):
    """The edge of a macro, in its own frame, that its signal pins lie on."""
    if not macro["pins"]:
        return None
    width, height = macro["width"], macro["height"]
    distance = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    for x1, y1, x2, y2 in macro["pins"]:
        distance["west"] += x1
        distance["east"] += width - x2
        distance["south"] += y1
        distance["north"] += height - y2
    return min(distance, key=distance.get)


# placement transforms of DEF orientations, for a point of a cell of width w and height h
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed_box(x, y, w, h, orient, box):
    transform = ORIENTATIONS.get(orient)
    if transform is None:
        raise PictureError("unknown orientation %s" % orient)
    corners = [transform(px, py, w, h) for px in (box[0], box[2]) for py in (box[1], box[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def macro_places(design, masters):
    """Instance, cell, placed box, orientation and pin edge of every macro in a DEF, in um."""
    scale = design["scale"]
    places = []
    for name, master, x, y, orient in design["components"]:
        cell = masters.get(master)
        if cell is None or cell["class"][:1] != ["BLOCK"]:
            continue
        width, height = cell["width"], cell["height"]
        box = placed_box(x / scale, y / scale, width, height, orient, (0, 0, width, height))
        edge = None
        side = pin_side(cell)
        if side:
            middle = {"west": (0, height / 2), "east": (width, height / 2), "south": (width / 2, 0),
                      "north": (width / 2, height)}[side]
            px, py = ORIENTATIONS[orient](middle[0], middle[1], width, height)
            px, py = box[0] + px, box[1] + py
            gaps = {"west": abs(px - box[0]), "east": abs(px - box[2]), "south": abs(py - box[1]),
                    "north": abs(py - box[3])}
            edge = min(gaps, key=gaps.get)
        places.append((name.replace("\\", ""), master, box, orient, edge))
    return places


# DEF

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    design = {"rows": [], "components": [], "pins": [], "blockages": []}
    section = None
    statement = ""
    scale = None
    opener = open
    if str(path).endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    design["die"] = values[:2] + values[2:4]
                elif words[0] == "ROW":
                    design["rows"].append(stripped)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    design["components"].append((match.group(1), match.group(2), float(match.group(4)),
                                                 float(match.group(5)), match.group(6)))
            elif section == "PINS":
                name = re.match(r"-\s+(\S+)", text)
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                shape = PIN_SHAPE.search(text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if name and shape and place and (not use or use.group(1) == "SIGNAL" or use.group(1) == "CLOCK"):
                    box = [float(value) for value in shape.groups()[1:]]
                    if place.group(4) not in ("N", "S", "FN", "FS"):
                        box = [box[1], box[0], box[3], box[2]]
                    x, y = float(place.group(2)), float(place.group(3))
                    design["pins"].append((name.group(1), (x + min(box[0], box[2]), y + min(box[1], box[3]),
                                                           x + max(box[0], box[2]), y + max(box[1], box[3]))))
            elif section == "BLOCKAGES":
                layer = re.search(r"LAYER\s+(\S+)", text)
                kind = layer.group(1) if layer else "placement"
                soft = "SOFT" in text or "PARTIAL" in text
                for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    design["blockages"].append((kind, soft, [float(value) for value in rect.groups()]))
    if scale is None or "die" not in design:
        raise PictureError("%s has no UNITS or DIEAREA" % path)
    if not design["components"]:
        raise PictureError("%s has no placed component" % path)
    if not design["pins"]:
        raise PictureError("%s has no signal pin with a place" % path)
    design["scale"] = scale
    return design


def core_of(design):
    rows = []
    for row in design["rows"]:
        match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", row)
        if match:
            x, y, count, step = (float(value) for value in match.groups())
            rows.append((x, y, x + count * step))
    if len(rows) < 2:
        return None
    heights = sorted({b[1] for b in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + height)


def colour(text):
    return int(text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--stack-macro", default="fakeregfile_64x64")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--changed-from", help="an earlier DEF of the same block: cells that it lacks are marked, "
                                               "as an ECO's new cells")
    parser.add_argument("--mark-masters", help="cells whose master matches this regular expression are marked")
    parser.add_argument("--mark-label", help="legend text of the marked cells (default: marked cells, or new cells "
                                             "(ECO) with --changed-from)")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        if db is None:
            raise PictureError("python3 has no klayout module")
        if not Path(options.def_file).is_file():
            raise PictureError("missing input %s" % options.def_file)
        lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "*.lef")))
        if not lefs:
            raise PictureError("no LEF in %s" % os.path.join(options.platform, "lef"))
        masters = read_lef_macros(lefs)
        design = read_def(options.def_file)
        scale = design["scale"]
        die = [value / scale for value in design["die"]]
        core = core_of(design)
        core = [value / scale for value in core] if core else die

        # standard-cell density
        bins = defaultdict(float)
        missing = set()
        for name, master, x, y, orient in design["components"]:
            cell = masters.get(master)
            if cell is None:
                missing.add(master)
                continue
            if cell["class"][:1] == ["BLOCK"] or PHYSICAL.match(master) or "SPACER" in cell["class"] \
                    or "WELLTAP" in cell["class"]:
                continue
            swapped = orient in ("E", "W", "FE", "FW")
            width, height = (cell["height"], cell["width"]) if swapped else (cell["width"], cell["height"])
            centre = (x / scale + width / 2, y / scale + height / 2)
            bins[(int((centre[0] - core[0]) // BIN), int((centre[1] - core[1]) // BIN))] += width * height
        macros = macro_places(design, masters)
        added = []
        if options.changed_from:
            if not Path(options.changed_from).is_file():
                raise PictureError("missing input %s" % options.changed_from)
            before = {component[0] for component in read_def(options.changed_from)["components"]}
            for name, master, x, y, orient in design["components"]:
                cell = masters.get(master)
                if name in before or cell is None or PHYSICAL.match(master) or "SPACER" in cell["class"]:
                    continue
                added.append(placed_box(x / scale, y / scale, cell["width"], cell["height"], orient,
                                        (0, 0, cell["width"], cell["height"])))
            if not added:
                raise PictureError("%s adds no cell to %s" % (options.def_file, options.changed_from))
        if options.mark_masters:
            pattern = re.compile(options.mark_masters)
            for name, master, x, y, orient in design["components"]:
                cell = masters.get(master)
                if cell is None or PHYSICAL.match(master) or "SPACER" in cell["class"] or not pattern.fullmatch(master):
                    continue
                added.append(placed_box(x / scale, y / scale, cell["width"], cell["height"], orient,
                                        (0, 0, cell["width"], cell["height"])))
            if not added:
                raise PictureError("no cell of %s matches %s" % (options.def_file, options.mark_masters))
        if missing:
            raise PictureError("no LEF for %s" % ", ".join(sorted(missing)[:5]))
        if not macros:
            raise PictureError("%s places no macro" % options.def_file)
        if not bins:
            raise PictureError("%s places no standard cell" % options.def_file)
    except (PictureError, OSError, ValueError) as error:
        print("floorplan_picture: FAIL: %s" % error)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame, pattern=0, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, pattern, width))
        return top.shapes(index)

    # layers are drawn in order, later ones on top
    die_layer = layer("#ffffff", "#404040", 0, 1)
    core_layer = layer("#f6f6f6", "#c8c8c8", 0, 1)
    density_layers = [layer(fill, fill, 0, 0) for fill in DENSITY_COLOURS]
    register_layer = layer("#9db4e0", "#2b4a8a", 0, 1)
    stack_layer = layer("#f0b060", "#8a5412", 0, 1)
    macro_pin_layer = layer("#202020", "#202020", 0, 0)
    added_layer = layer("#d01c8b", "#d01c8b", 0, 0)
    keepout_layer = layer("#d03030", "#d03030", 5, 2)
    pin_layers = [layer(pin_colour, pin_colour, 0, 0) for _, _, pin_colour in INTERFACES]
    other_pin_layer = layer(OTHER_PIN, OTHER_PIN, 0, 0)
    text_layer = layer("#000000", "#000000", 0, 0)

    die_box = db.DBox(*die)
    die_layer.insert(die_box)
    core_layer.insert(db.DBox(*core))
    bin_area = BIN * BIN
    for (column, row), area in bins.items():
        density = area / bin_area
        level = max(step for step, threshold in enumerate(DENSITY_STEPS) if density > threshold or step == 0)
        x = core[0] + column * BIN
        y = core[1] + row * BIN
        density_layers[level].insert(db.DBox(x, y, min(x + BIN, core[2]), min(y + BIN, core[3])))

    strip = 0.8
    for _, master, box, _, edge in macros:
        shapes = stack_layer if master == options.stack_macro else register_layer
        shapes.insert(db.DBox(*box))
        x1, y1, x2, y2 = box
        # the pin edge as a dark strip along that side
        strips = {"west": (x1, y1, x1 + strip, y2), "east": (x2 - strip, y1, x2, y2),
                  "south": (x1, y1, x2, y1 + strip), "north": (x1, y2 - strip, x2, y2)}
        if edge:
            macro_pin_layer.insert(db.DBox(*strips[edge]))

    for box in added:
        added_layer.insert(db.DBox(*box))

    keepouts = [[value / scale for value in rect] for kind, soft, rect in design["blockages"]
                if kind == "placement" and not soft]
    for rect in keepouts:
        keepout_layer.insert(db.DBox(*rect))

    half = 0.35
    for name, box in design["pins"]:
        x1, y1, x2, y2 = [value / scale for value in box]
        index = next((position for position, (_, pattern, _) in enumerate(INTERFACES) if pattern.match(name)), None)
        shapes = pin_layers[index] if index is not None else other_pin_layer
        length = CLOCK_TICK if name == "clk" else TICK
        width = half * 2.5 if name == "clk" else half
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        if y2 >= die[3] - 0.01:
            shapes.insert(db.DBox(centre_x - width, die[3], centre_x + width, die[3] + length))
        elif y1 <= die[1] + 0.01:
            shapes.insert(db.DBox(centre_x - width, die[1] - length, centre_x + width, die[1]))
        elif x2 >= die[2] - 0.01:
            shapes.insert(db.DBox(die[2], centre_y - width, die[2] + length, centre_y + width))
        else:
            shapes.insert(db.DBox(die[0] - length, centre_y - width, die[0], centre_y + width))

    # legend under the die
    die_width = die[2] - die[0]
    swatch = 5.0
    items = [("cells (density)", DENSITY_COLOURS[2], 0), ("register macros", "#9db4e0", 0),
             ("stack macro", "#f0b060", 0), ("keep-out", "#d03030", 5), ("macro pin edge", "#202020", 0)]
    if added:
        default = "marked cells" if options.mark_masters else "new cells (ECO)"
        items.append((options.mark_label or default, "#d01c8b", 0))
    items += [(label, pin_colour, 0) for label, _, pin_colour in INTERFACES]
    columns = 3
    column_width = die_width / columns
    top_y = die[1] - CLOCK_TICK - 8.0
    for position, (label, fill, pattern) in enumerate(items):
        x = die[0] + (position % columns) * column_width
        y = top_y - (position // columns) * 10.0
        shapes = layer(fill, fill, pattern, 1)
        shapes.insert(db.DBox(x, y - swatch, x + swatch, y))
        text = db.DText(label, db.DTrans(db.DVector(x + swatch + 1.5, y - swatch / 2)))
        text.valign = db.VAlign.VAlignCenter
        text_layer.insert(text)
    rows = (len(items) + columns - 1) // columns
    legend_bottom = top_y - (rows - 1) * 10.0 - swatch
    title = db.DText("die %.2f x %.2f um, core %.2f x %.2f um" % (die_width, die[3] - die[1], core[2] - core[0],
                                                                   core[3] - core[1]),
                     db.DTrans(db.DVector(die[0], die[3] + CLOCK_TICK + 3.0)))
    title.valign = db.VAlign.VAlignCenter
    text_layer.insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    view.show_layout(layout, False)
    view.max_hier()
    for index, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    margin = CLOCK_TICK + 4.0
    target = db.DBox(die[0] - margin, legend_bottom - 3.0, die[2] + margin, die[3] + margin + 4.0)
    height = int(round(options.width * target.height() / target.width()))
    view.zoom_box(target)
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(output), options.width, height, 0, 2, 0, target, False)
    if not output.is_file() or output.stat().st_size == 0:
        print("floorplan_picture: FAIL: no picture written")
        return 1
    print("floorplan_picture: %s, %d x %d px, %d macros, %d keep-out areas, %d pins, %d cells marked" % (
        output, options.width, height, len(macros), len(keepouts), len(design["pins"]), len(added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
