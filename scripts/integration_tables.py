#!/usr/bin/env python3
"""Tables of the hand-off views and reports for the integration notes."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import floorplan_picture
import liberty
import netlist
import port_stages
import project
import scan_shift

ROOT = project.ROOT
OUTPUT = ROOT / "doc" / "integration_tables.rst"
VIEW_FILES = ["ossa_simt.gds", "ossa_simt.lef", "ossa_simt_ss.lib", "ossa_simt_ff.lib", "ossa_simt.v",
              "ossa_simt_ss.spef", "ossa_simt_tt.spef", "ossa_simt_ff.spef",
              "ossa_simt_func.sdc", "ossa_simt_shift.sdc", "ossa_simt_shift_pins.sdc"]
CLOCKS = ("clk", "ring_clk")
CORNERS = ("ss", "tt", "ff")
MODEL_CORNERS = ("ss", "ff")
EDGES = ("north", "east", "south", "west")
SUPPLIES = ("VDD", "VSS")
MACRO_CELLS = ("fakeram_256x128", "fakeregfile_64x64")


class InputError(Exception):
    pass


def shown(path):
    """A path as the reader of the repository would type it."""
    text = os.path.abspath(path)
    root = str(ROOT)
    return os.path.relpath(text, root) if text.startswith(root + os.sep) else text


def need(path, made_by):
    if not Path(path).is_file():
        raise InputError("missing input %s (%s)" % (shown(path), made_by))
    return Path(path)


def size_text(path):
    size = Path(path).stat().st_size
    for unit, scale in (("GB", 1e9), ("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return "%.1f %s" % (size / scale, unit)
    return "%d B" % size


def number(value, digits=0):
    return "{:,.{}f}".format(round(value, digits) + 0.0, digits)


def span(low, high, digits=0):
    if round(low, digits) == round(high, digits):
        return number(low, digits)
    return "%s to %s" % (number(low, digits), number(high, digits))


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_runs(names):
    """Bus names of the bits given, with contiguous bits written as name[hi:lo]."""
    bits = defaultdict(list)
    plain = []
    for name in names:
        base, index = split_bit(name)
        if index is None:
            plain.append(name)
        else:
            bits[base].append(index)
    runs = list(plain)
    for base, indices in bits.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append("%s[%d]" % (base, start) if start == previous else "%s[%d:%d]" % (base, previous, start))
            if index is not None:
                start = previous = index
    return runs


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lead = "   * -" if position == 0 else "     -"
            lines.append("%s %s" % (lead, cell) if cell != "" else lead)
    return lines + [""]


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """Groups of a Liberty file as dicts of type, arguments, attributes and subgroups."""
    text = netlist.open_text(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                if not stack:
                    raise InputError("%s: unbalanced braces" % shown(path))
                position += 1
            elif token == ";":
                position += 1
            elif tokens[position + 1] == ":":
                stack[-1]["attrs"][token] = unquote(tokens[position + 2])
                position += 3
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position + 2)
                args = [unquote(item) for item in tokens[position + 2:close] if item != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = {"type": token, "args": args, "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(group)
                    stack.append(group)
                    position = close + 2
                else:
                    stack[-1]["attrs"][token] = args
                    position = close + 1
            else:
                raise InputError("%s: cannot read the statement at '%s'" % (shown(path), token))
    except (IndexError, ValueError):
        raise InputError("%s ends inside a statement" % shown(path))
    if len(stack) != 1:
        raise InputError("%s: unbalanced braces" % shown(path))
    return root


def floats(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item]


def position_on(axis, value):
    """Index and fraction of a value on a table axis, extrapolating past the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates, path):
        name = group["args"][0] if group["args"] else "scalar"
        template = templates.get(name, {"attrs": {}})
        if name != "scalar" and name not in templates:
            raise InputError("%s: table template %s is not defined" % (shown(path), name))
        self.variables = [template["attrs"].get("variable_%d" % number) for number in (1, 2)]
        self.axes = []
        for number in (1, 2):
            index = group["attrs"].get("index_%d" % number) or template["attrs"].get("index_%d" % number)
            if index:
                self.axes.append(floats(index[0]))
        self.values = [floats(row) for row in group["attrs"].get("values", [])]
        if not self.values:
            raise InputError("%s: a table of type %s has no values" % (shown(path), group["type"]))

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        for variable in self.variables[:len(self.axes)]:
            if variable not in point:
                raise InputError("no value given for the table variable %s" % variable)
        row, row_fraction = position_on(self.axes[0], point[self.variables[0]])
        if len(self.axes) == 1:
            line = self.values[0]
            return line[row] + row_fraction * (line[row + 1] - line[row]) if len(line) > 1 else line[0]
        column, column_fraction = position_on(self.axes[1], point[self.variables[1]])

        def corner(i, j):
            return self.values[min(i, len(self.values) - 1)][min(j, len(self.values[0]) - 1)]

        low = corner(row, column) + column_fraction * (corner(row, column + 1) - corner(row, column))
        high = corner(row + 1, column) + column_fraction * (corner(row + 1, column + 1) - corner(row + 1, column))
        return low + row_fraction * (high - low)


class TimingModel:
    """The block's cell in one Liberty view: area, leakage, pins and their timing groups."""

    def __init__(self, path):
        self.path = path
        libraries = [group for group in read_liberty(path)["groups"] if group["type"] == "library"]
        if len(libraries) != 1:
            raise InputError("%s holds %d library groups" % (shown(path), len(libraries)))
        library = libraries[0]
        if library["attrs"].get("time_unit") != "1ps":
            raise InputError("%s: time unit %s, not 1ps" % (shown(path), library["attrs"].get("time_unit")))
        if [item.lower() for item in library["attrs"].get("capacitive_load_unit", [])] != ["1", "ff"]:
            raise InputError("%s: capacitance unit is not 1 fF" % shown(path))
        self.name = library["args"][0]
        self.voltage = float(library["attrs"]["nom_voltage"])
        self.temperature = float(library["attrs"]["nom_temperature"])
        templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
        cells = [group for group in library["groups"] if group["type"] == "cell"]
        if len(cells) != 1:
            raise InputError("%s holds %d cells, not one" % (shown(path), len(cells)))
        cell = cells[0]
        self.cell = cell["args"][0]
        if "area" not in cell["attrs"]:
            raise InputError("%s: the cell has no area" % shown(path))
        self.area = float(cell["attrs"]["area"])
        leakage = [float(group["attrs"]["value"]) for group in cell["groups"]
                   if group["type"] == "leakage_power" and "value" in group["attrs"]]
        if "cell_leakage_power" in cell["attrs"]:
            leakage.append(float(cell["attrs"]["cell_leakage_power"]))
        self.leakage = max(leakage) if leakage else None
        self.leakage_unit = library["attrs"].get("leakage_power_unit", "")
        self.pins = {}
        members = []
        for group in cell["groups"]:
            if group["type"] == "pin":
                members.append(group)
            elif group["type"] == "bus":
                members.extend(inner for inner in group["groups"] if inner["type"] == "pin")
        for group in members:
            arcs = []
            for timing in group["groups"]:
                if timing["type"] != "timing":
                    continue
                tables = {inner["type"]: Table(inner, templates, path) for inner in timing["groups"]
                          if inner["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
                arcs.append({"clock": timing["attrs"].get("related_pin"), "type": timing["attrs"].get("timing_type"),
                             "early": "sdf_cond" in timing["attrs"], "tables": tables})
            self.pins[group["args"][0]] = {"direction": group["attrs"].get("direction"), "arcs": arcs}
        if not self.pins:
            raise InputError("%s: the cell has no pin" % shown(path))

    def values(self, pin, kind, point, early=None):
        found = []
        for arc in self.pins[pin]["arcs"]:
            if arc["type"] != kind or (early is not None and arc["early"] != early):
                continue
            found.extend((arc["clock"], table.at(point)) for table in arc["tables"].values())
        return found


# LEF

def read_lef(path):
    """Outline, pins and obstruction layers of the block's abstract."""
    text = Path(path).read_text()
    match = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if not match:
        raise InputError("%s has no MACRO" % shown(path))
    body = match.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise InputError("%s: the macro has no SIZE" % shown(path))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, inner = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for line in inner.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in fields[1:5]]))
        direction = re.search(r"DIRECTION\s+(\w+)", inner)
        use = re.search(r"USE\s+(\w+)", inner)
        if not shapes:
            raise InputError("%s: pin %s has no shape" % (shown(path), name))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = defaultdict(list)
    layer = None
    for line in (obstruction.group(1).splitlines() if obstruction else []):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"] and layer:
            layers[layer].append([float(value) for value in fields[1:5]])
    return {"name": match.group(1), "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
            "obstructions": layers}


def pin_place(shape, width, height, path, name):
    layer, (x1, y1, x2, y2) = shape
    tolerance = 1e-3
    if y2 >= height - tolerance:
        return "north", (x1 + x2) / 2, layer
    if x2 >= width - tolerance:
        return "east", (y1 + y2) / 2, layer
    if y1 <= tolerance:
        return "south", (x1 + x2) / 2, layer
    if x1 <= tolerance:
        return "west", (y1 + y2) / 2, layer
    raise InputError("%s: pin %s does not touch an edge of the outline" % (shown(path), name))


# sections

def views_section(build, abstract, models, design, path_of):
    rows = []
    gds = path_of("ossa_simt.gds")
    try:
        import klayout.db as layout_db
    except ImportError:
        raise InputError("python3 has no klayout module to read %s" % shown(gds))
    layout = layout_db.Layout()
    layout.read(str(gds))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise InputError("%s has %d top cells" % (shown(gds), len(tops)))
    box = tops[0].dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    rows.append(["``ossa_simt.gds``", size_text(gds),
                 "Top cell ``%s``, %s x %s um, %d cells. Empty cells (black boxes): %s."
                 % (tops[0].name, number(box.width(), 2), number(box.height(), 2), layout.cells(),
                    ", ".join("``%s``" % name for name in empty) or "none")])

    signal = [name for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"]
    supply = [name for name, pin in abstract["pins"].items() if pin["use"] != "SIGNAL"]
    layers = sorted({shape[0] for name in signal for shape in abstract["pins"][name]["shapes"]})
    supply_text = ", ".join("%s (%d straps on %s)" % (name, len(shapes), "/".join(sorted({s[0] for s in shapes})))
                            for name, shapes in sorted((name, abstract["pins"][name]["shapes"]) for name in supply))
    obstructions = sorted({layer for layer in abstract["obstructions"] if re.match(r"^M\d+$", layer)},
                          key=lambda layer: int(layer[1:]))
    rows.append(["``ossa_simt.lef``", size_text(path_of("ossa_simt.lef")),
                 "Outline %s x %s um. %d signal pins on %s. Supply pins %s. Obstructions on %s."
                 % (number(abstract["width"], 2), number(abstract["height"], 2), len(signal), ", ".join(layers),
                    supply_text or "none", ", ".join(obstructions) or "no metal layer")])

    for corner in MODEL_CORNERS:
        model = models[corner]
        leakage = ("%s (unit %s)" % (number(model.leakage, 3), model.leakage_unit) if model.leakage is not None
                   else "none in the model")
        rows.append(["``ossa_simt_%s.lib``" % corner, size_text(model.path),
                     "Library ``%s`` at %s V, %s C. Cell area %s um2, leakage %s. %d pins." %
                     (model.name, number(model.voltage, 2), number(model.temperature, 0), number(model.area, 1),
                      leakage, len(model.pins))])

    bits = sum(len(nets) for _, nets in design.ports.values())
    macros = sum(1 for cell in design.cells if cell.type in MACRO_CELLS)
    rows.append(["``ossa_simt.v``", size_text(path_of("ossa_simt.v")),
                 "Module ``%s``, %d ports (%d bits), %s instances, of them %d SRAM macros."
                 % (design.top, len(design.ports), bits, number(len(design.cells)), macros)])

    for corner in CORNERS:
        path = path_of("ossa_simt_%s.spef" % corner)
        nets = 0
        total = 0.0
        unit = None
        with netlist.open_text(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    nets += 1
                    total += float(fields[2])
                elif line.startswith("*C_UNIT"):
                    unit = line.split()[1:3]
        scale = {"PF": 1.0, "FF": 1e-3}.get(unit[1].upper()) if unit else None
        if not nets or scale is None:
            raise InputError("%s: no nets or no capacitance unit" % shown(path))
        rows.append(["``ossa_simt_%s.spef``" % corner, size_text(path),
                     "%s nets, %s pF of wire in all." % (number(nets), number(total * float(unit[0]) * scale, 1))])

    for name, mode, note in (("func", "func", ""), ("shift", "shift", ", ``scan_en`` held at the port"),
                             ("shift_pins", "shift", ", ``scan_en`` held at its loads but not at the clock gates")):
        path = path_of("ossa_simt_%s.sdc" % name)
        clocks = re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", path.read_text())
        if not clocks:
            raise InputError("%s defines no clock" % shown(path))
        rows.append(["``ossa_simt_%s.sdc``" % name, size_text(path),
                     "Mode ``%s``%s: %s." % (mode, note, ", ".join("``%s`` at %s ps" % (clock, number(float(period)))
                                                                    for clock, period in clocks))])

    # every view must carry the same pins
    port_bits = set()
    for name, (_, nets) in design.ports.items():
        port_bits.update([name] if len(nets) == 1 else ["%s[%d]" % (name, index) for index in range(len(nets))])
    for corner in MODEL_CORNERS:
        if set(models[corner].pins) != port_bits:
            raise InputError("the pins of ossa_simt_%s.lib differ from the netlist's ports: %s" % (
                corner, ", ".join(sorted(set(models[corner].pins) ^ port_bits)[:8])))
    if set(signal) != port_bits:
        raise InputError("the LEF's signal pins differ from the netlist's ports: %s"
                         % ", ".join(sorted(set(signal) ^ port_bits)[:8]))

    return list_table("Hand-off views in ``%s/views``" % shown(build), ["View", "Size", "Figures"], rows, [22, 10, 68])


def pins_section(abstract, lef_path):
    places = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] == "SIGNAL":
            places[name] = pin_place(pin["shapes"][0], abstract["width"], abstract["height"], lef_path, name)
    groups = defaultdict(list)
    for name, (edge, along, layer) in places.items():
        base, index = split_bit(name)
        groups[(edge, layer, base, abstract["pins"][name]["direction"])].append((index, along))
    rows = []
    for (edge, layer, base, direction), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            if bit is not None and bit[0] is not None and bit[0] == run[-1][0] + 1:
                run.append(bit)
                continue
            low, high = run[0][0], run[-1][0]
            if low is None:
                label = base
            else:
                label = "%s[%d]" % (base, low) if low == high else "%s[%d:%d]" % (base, high, low)
            alongs = [item[1] for item in run]
            cells = ["``%s``" % label, direction, edge, layer, number(min(alongs), 3), number(max(alongs), 3),
                     str(len(run))]
            rows.append((EDGES.index(edge), min(alongs), cells))
            run = [bit]
    rows.sort(key=lambda row: (row[0], row[1]))

    summary = []
    for edge in EDGES:
        names = [name for name, place in places.items() if place[0] == edge]
        if not names:
            continue
        layers = sorted({places[name][2] for name in names})
        alongs = [places[name][1] for name in names]
        families = defaultdict(set)
        for name in names:
            base = split_bit(name)[0]
            families[base.split("_")[0]].add(base)
        ports = ["``%s``" % next(iter(bases)) if len(bases) == 1 else "``%s_*``" % family
                 for family, bases in sorted(families.items())]
        summary.append([edge, str(len(names)), ", ".join(layers), span(min(alongs), max(alongs), 2), ", ".join(ports)])
    lines = list_table("Pins by edge", ["Edge", "Pins", "Layers", "Span along the edge (um)", "Ports"], summary,
                       [10, 8, 10, 22, 50])
    lines += ["Positions are the pin centres along the edge: x from the west edge on the north and south edges, "
              "y from the south edge on the east and west edges.", ""]
    lines += list_table("Pins and buses", ["Pins", "Dir", "Edge", "Layer", "From (um)", "To (um)", "Count"],
                        [row[2] for row in rows], [34, 10, 10, 8, 14, 14, 10])
    return lines


def floorplan_section(def_path, abstract, platform):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        raise InputError("no kit LEF in %s" % os.path.join(platform, "lef"))
    try:
        design = floorplan_picture.read_def(def_path)
    except floorplan_picture.PictureError as error:
        raise InputError(str(error))
    masters = floorplan_picture.read_lef_macros(lefs)
    scale = design["scale"]
    core = floorplan_picture.core_of(design)
    if core is None:
        raise InputError("%s has no rows" % shown(def_path))
    core = [value / scale for value in core]
    macros = floorplan_picture.macro_places(design, masters)
    if not macros:
        raise InputError("%s places no macro" % shown(def_path))
    rows = []
    for name, master, box, orient, edge in sorted(macros, key=lambda item: (-item[2][1], item[2][0])):
        rows.append(["``%s``" % name, "``%s``" % master, "%s, %s" % (number(box[0], 3), number(box[1], 3)),
                     "%s x %s" % (number(box[2] - box[0], 2), number(box[3] - box[1], 2)), orient, edge or "-"])
    lines = list_table("Macros in ``%s`` (die coordinates, um)" % shown(def_path),
                       ["Instance", "Cell", "Lower left", "Size", "Orient", "Pin edge"], rows, [40, 18, 16, 12, 6, 8])

    keepouts = [[value / scale for value in rect] for kind, soft, rect in design["blockages"]
                if kind == "placement" and not soft]
    if len(keepouts) != 1:
        raise InputError("%s holds %d hard placement blockages, not the one keep-out"
                         % (shown(def_path), len(keepouts)))
    x1, y1, x2, y2 = keepouts[0]
    routing = [kind for kind, soft, rect in design["blockages"] if kind != "placement" and
               rect[0] / scale <= x1 + 1e-3 and rect[1] / scale <= y1 + 1e-3 and
               rect[2] / scale >= x2 - 1e-3 and rect[3] / scale >= y2 - 1e-3]
    blocked = sorted(set(routing), key=lambda layer: (len(layer), layer))
    obstructed = sorted((layer for layer, rects in abstract["obstructions"].items() if re.match(r"^M\d+$", layer) and
                         any(r[0] <= x1 and r[1] <= y1 and r[2] >= x2 and r[3] >= y2 for r in rects)),
                        key=lambda layer: int(layer[1:]))
    keepout = list_table("Keep-out in ``%s``" % shown(def_path), ["Figure", "Value"], [
        ["Size", "%s x %s um" % (number(x2 - x1, 2), number(y2 - y1, 2))],
        ["Die coordinates", "x %s to %s, y %s to %s" % (number(x1, 3), number(x2, 3), number(y1, 3), number(y2, 3))],
        ["Core coordinates", "x %s to %s, y %s to %s (centre %s, %s)" % (
            number(x1 - core[0], 3), number(x2 - core[0], 3), number(y1 - core[1], 3), number(y2 - core[1], 3),
            number((x1 + x2) / 2 - core[0], 2), number((y1 + y2) / 2 - core[1], 2))],
        ["Routing blockages of the block", ", ".join(blocked) or "none"],
        ["Layers that the LEF obstructs over it", ", ".join(obstructed) or "none"],
    ], [30, 70])
    return lines, keepout


def clock_section(report_path, models, transition):
    text = report_path.read_text()
    first = text.splitlines()[0] if text else ""
    if "wires" not in first:
        raise InputError("%s does not start with the clock report's title line" % shown(report_path))
    wires = "extracted" if "extracted wires" in first else "estimated"
    found = {}
    pattern = re.compile(r"^(\S+) at (\w+): (\d+) flops, insertion delay ([-\d.]+), latency ([-\d.]+) to ([-\d.]+), "
                         r"skew ([-\d.]+), largest clock slew ([-\d.]+)\n(?:  (\d+) macros: latency ([-\d.]+) to "
                         r"([-\d.]+), ([-+\d.]+) to ([-+\d.]+) from)?", re.M)
    for match in pattern.finditer(text):
        found[(match.group(1), match.group(2))] = match.groups()
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in found:
                raise InputError("%s has no summary for %s at %s" % (shown(report_path), clock, corner))
            groups = found[(clock, corner)]
            macros = "%s: %s to %s" % (groups[8], groups[11], groups[12]) if groups[8] else "none"
            tree = "-"
            if corner in models:
                model = models[corner]
                if clock not in model.pins:
                    raise InputError("%s has no pin %s" % (shown(model.path), clock))
                point = {"input_net_transition": transition}
                early = [value for _, value in model.values(clock, "min_clock_tree_path", point)]
                late = [value for _, value in model.values(clock, "max_clock_tree_path", point)]
                if not early or not late:
                    raise InputError("%s: %s has no clock tree path" % (shown(model.path), clock))
                tree = "%s to %s" % (number(min(early)), number(max(late)))
            rows.append(["``%s``" % clock, corner.upper(), number(int(groups[2])), groups[3],
                         "%s to %s" % (groups[4], groups[5]), groups[6], groups[7], macros, tree])
    lines = list_table("Clock insertion delay and skew by corner (ps, %s wires)" % wires,
                       ["Clock", "Corner", "Flops", "Insertion delay", "Latency", "Skew", "Largest slew",
                        "Macros from the mean", "Liberty tree path"], rows, [10, 8, 8, 10, 14, 8, 8, 16, 14])
    lines += ["The insertion delay is the mean latency over the clock's flops, where a flop's latency is the midpoint "
              "of its early and late arrival. The macro column gives the number of macros on the clock and the spread "
              "of their latency about that mean. The Liberty tree path is the block model's min and max clock tree "
              "path at a clock transition of %s ps, which is what a timer sees at the pin." % number(transition), ""]
    return lines, wires


GROUP_ORDER = ["fe_inst", "fe_launch", "fe_done", "fe_redirect", "ls_req", "ls_ret", "ring", "rst", "scan"]


def group_rank(label):
    plain = label.replace("`", "")
    return next((rank for rank, prefix in enumerate(GROUP_ORDER) if plain.startswith(prefix)), len(GROUP_ORDER)), plain


def port_group(name):
    base = split_bit(name)[0]
    if base in CLOCKS:
        return None
    match = re.match(r"^((?:fe|ls)_[a-z]+)_", base)
    if match:
        return "``%s_*``" % match.group(1)
    if base.endswith("rst_n"):
        return "``rst_n``, ``ring_rst_n``"
    if base.startswith("ring_"):
        return "``ring_*``"
    if base.startswith("scan_"):
        return "``scan_*``"
    return "``%s``" % base


def port_loads(limits):
    ports = limits.get("timing", {}).get("port", [])
    if not ports:
        raise InputError("the limits file has no [[timing.port]] entries for the port loads")
    rules = []
    for port in ports:
        names = port.get("name")
        rules.append(([names] if isinstance(names, str) else list(names), port.get("load_ff")))

    def load_of(name):
        base = split_bit(name)[0]
        for names, load in rules:
            if load is not None and any(fnmatch.fnmatchcase(base, pattern) for pattern in names):
                return float(load)
        raise InputError("no port load in the limits file matches %s" % name)

    return load_of


def timing_section(models, transition, load_of):
    ss = models["ss"]
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    silent = []
    for name, pin in ss.pins.items():
        group = port_group(name)
        if group is None:
            continue
        kinds = {arc["type"] for arc in pin["arcs"]}
        if pin["direction"] == "input":
            inputs[group].append(name)
            if "setup_rising" not in kinds and "hold_rising" not in kinds:
                silent.append(name)
        elif pin["direction"] == "output":
            outputs[group].append(name)
            if "rising_edge" not in kinds:
                silent.append(name)

    def check_range(names, kind, model):
        values = []
        clocks = set()
        for name in names:
            point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
            for clock, value in model.values(name, kind, point):
                values.append(value)
                clocks.add(clock)
        return values, clocks

    input_rows = []
    for group, names in sorted(inputs.items(), key=lambda item: group_rank(item[0])):
        timed = [name for name in names if name not in silent]
        cells = []
        clocks = set()
        for corner in MODEL_CORNERS:
            for kind in ("setup_rising", "hold_rising"):
                values, seen = check_range(timed, kind, models[corner])
                clocks |= seen
                cells.append(span(min(values), max(values)) if values else "none")
        input_rows.append(["%s in" % group, ", ".join("``%s``" % clock for clock in sorted(clocks)) or "-",
                           "%d of %d" % (len(timed), len(names))] + cells)

    output_rows = []
    for group, names in sorted(outputs.items(), key=lambda item: group_rank(item[0])):
        timed = [name for name in names if name not in silent]
        cells = []
        clocks = set()
        loads = sorted({load_of(name) for name in timed})
        for corner in MODEL_CORNERS:
            low, high = [], []
            for name in timed:
                point = {"input_net_transition": transition, "total_output_net_capacitance": load_of(name)}
                arcs = [arc for arc in models[corner].pins[name]["arcs"] if arc["type"] == "rising_edge"]
                has_early = any(arc["early"] for arc in arcs) and not all(arc["early"] for arc in arcs)
                for arc in arcs:
                    clocks.add(arc["clock"])
                    values = [table.at(point) for table in arc["tables"].values()]
                    if not has_early or arc["early"]:
                        low.append(min(values))
                    if not has_early or not arc["early"]:
                        high.append(max(values))
            cells.append(span(min(low), max(high)) if low else "none")
        output_rows.append(["%s out" % group, ", ".join("``%s``" % clock for clock in sorted(clocks)) or "-",
                            "%d of %d" % (len(timed), len(names)), ", ".join(number(load, 1) for load in loads) or "-"]
                           + cells)

    lines = list_table("Input setup and hold that the Liberty models carry (ps, at the block's pins)",
                       ["Ports", "Clock", "Timed", "Setup SS", "Hold SS", "Setup FF", "Hold FF"],
                       input_rows, [22, 12, 10, 14, 14, 14, 14])
    lines += list_table("Clock to output that the Liberty models carry (ps, earliest to latest)",
                        ["Ports", "Clock", "Timed", "Load (fF)", "SS", "FF"], output_rows, [22, 14, 12, 12, 20, 20])
    lines += ["Both tables are read at a clock and data transition of %s ps, the outputs at the load that the "
              "specification's limits give their group. Every time counts from the clock edge at the block's clock "
              "pin, so it holds the block's own insertion delay. That is why the setup times are small or negative "
              "and the hold times large." % number(transition), ""]
    if silent:
        lines += ["Pins without a timing arc in ``func``: %s." % ", ".join("``%s``" % run for run in bus_runs(silent)),
                  ""]
    return lines


def read_power(summary_path):
    text = summary_path.read_text()
    lines = text.splitlines()
    header = next((index for index, line in enumerate(lines)
                   if line.split()[:1] == ["run"] and "cells mW" in line), None)
    if header is None:
        raise InputError("%s has no run table" % shown(summary_path))
    columns = re.split(r"\s{2,}", lines[header].strip())
    expected = ["run", "from ns", "to ns", "cells mW", "macros mW", "ratio", "limit", "result"]
    if columns != expected:
        raise InputError("%s: the run table's columns are %s, not %s" % (shown(summary_path), columns, expected))
    runs = []
    for line in lines[header + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 8:
            raise InputError("%s: cannot read the row '%s'" % (shown(summary_path), line))
        runs.append({"run": fields[0], "from": float(fields[1]), "to": float(fields[2]), "cells": float(fields[3]),
                     "macros": float(fields[4]), "ratio": float(fields[5]), "limit": fields[6],
                     "result": " ".join(fields[7:])})
    verdict = re.search(r"^Verdict: (\S+)", text, re.M)
    estimate = re.search(r"macros is ([\d.]+) mW \((.*?)\) in every run", " ".join(lines))
    corner = lines[1] if len(lines) > 1 else ""
    if not runs or not verdict or not estimate or not corner.startswith("Typical corner"):
        raise InputError("%s: missing runs, corner line, macro estimate or verdict" % shown(summary_path))
    if "workload" not in {run["run"] for run in runs}:
        raise InputError("%s has no workload run, the full load" % shown(summary_path))
    return {"runs": runs, "verdict": verdict.group(1), "estimate": float(estimate.group(1)),
            "estimate_text": estimate.group(2), "title": lines[0], "corner": corner}


def power_section(power, summary_path, report):
    rows = [[run["run"], "%s to %s" % (number(run["from"], 1), number(run["to"], 1)), number(run["cells"], 3),
             number(run["macros"], 3), number(run["ratio"], 3), run["limit"], run["result"]] for run in power["runs"]]
    lines = list_table("Power by run (``%s``, verdict %s)" % (shown(summary_path), power["verdict"]),
                       ["Run", "Window (ns)", "Standard cells (mW)", "Macros, model (mW)", "Ratio to workload",
                        "Limit", "Result"], rows, [16, 20, 14, 14, 12, 10, 14])
    lines += ["%s. The standard-cell power comes from the bench's switching activity on the final netlist. The "
              "macro column is the timer's figure from the macros' typical-only Liberty, whose power tables are "
              "placeholders, so it is not a macro power. The estimate that stands in for it is %s mW (%s) in every "
              "run." % (power["corner"].rstrip("."), number(power["estimate"], 1), power["estimate_text"]), ""]
    figures = report["figures"]
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    rows = [["Total", number(total, 2)], ["Macros", number(macros, 2)],
            ["Standard cells", number(total - macros - figures.get("pad_power_mw", 0.0), 2)]]
    rows += [[label, number(figures[name], 2)] for label, name in (
        ("of which clock network", "clock_power_mw"), ("of which leakage", "leakage_power_mw")) if name in figures]
    lines += list_table("Power in the sign-off's power check: %s" % report["total"].get("text", ""),
                        ["Part", "mW"], rows, [60, 40])
    return lines


def read_signoff(signoff):
    """The power and ir checks of a sign-off run's report."""
    report_path = need(signoff / "report.json", "signoff run ... --only power,ir")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputError("%s cannot be read: %s" % (shown(report_path), error))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if not checks.get(name, {}).get("items"):
            raise InputError("%s holds no %s check; run the sign-off with it" % (shown(report_path), name))
    figures = checks["power"].get("figures", {})
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name, {}).get("value"), (int, float)):
            raise InputError("%s: the power check has no figure %s" % (shown(report_path), name))
    total = next((item for item in checks["power"]["items"] if item.get("name") == "total"), None)
    if total is None:
        raise InputError("%s: the power check has no total" % shown(report_path))
    return {"path": report_path, "power": checks["power"], "ir": checks["ir"], "total": total,
            "figures": {name: value["value"] for name, value in figures.items() if "value" in value}}


def drop_section(signoff, report, config):
    report_path = report["path"]
    check = report["ir"]
    sources = config.get("power", {}).get("sources", {})
    rows = []
    feeds = []
    analysed = {}
    for net in SUPPLIES:
        item = next((item for item in check["items"] if item.get("name") == "drop/%s" % net), None)
        if item is None:
            raise InputError("%s has no drop/%s item" % (shown(report_path), net))
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                         item.get("text", ""))
        if not match:
            raise InputError("%s: cannot read drop/%s: %s" % (shown(report_path), net, item.get("text")))
        log = need(signoff / "ir" / ("%s.log" % net), "the sign-off's ir check")
        log_text = log.read_text()
        supply = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", log_text)
        total = re.search(r"Total power\s*:\s*([\d.eE+-]+)", log_text)
        average = re.search(r"Average IR drop\s*:\s*([\d.eE+-]+)", log_text)
        if not supply or not total or not average:
            raise InputError("%s lacks the supply, power or average drop" % shown(log))
        points = sources.get(net)
        if not points:
            raise InputError("the sign-off configuration names no feed points for %s" % net)
        rows.append([net, item.get("status", "?"), "%s%% (%s mV)" % (number(float(match.group(1)), 2), match.group(3)),
                     "%s%%" % match.group(2), number(float(average.group(1)) * 1e3, 1),
                     "``%s`` (%s, %s)" % (match.group(4), match.group(5), match.group(6)), str(len(points))])
        analysed[net] = (float(supply.group(1)), float(total.group(1)))
        layers = sorted({point[0] for point in points})
        xs = sorted({float(point[1]) for point in points})
        ys = sorted({float(point[2]) for point in points})
        if len(xs) * len(ys) == len(points):
            where = "x = %s, y = %s" % (", ".join(number(x, 2) for x in xs), ", ".join(number(y, 2) for y in ys))
        else:
            where = "; ".join("(%s, %s)" % (number(float(p[1]), 2), number(float(p[2]), 2)) for p in points)
        feeds.append([net, ", ".join(layers), str(len(points)), where])
    lines = list_table("Static drop per rail (sign-off run in ``%s``)" % shown(signoff),
                       ["Rail", "Check", "Worst drop", "Limit", "Mean drop (mV)", "Worst at (um)", "Feed points"],
                       rows, [8, 8, 16, 8, 12, 36, 12])
    lines += list_table("Feed points of the drop analysis (signoff/ossa_simt.toml, [power] sources)",
                        ["Rail", "Layer", "Points", "Positions (um)"], feeds, [10, 10, 10, 70])
    supply, drawn = analysed["VDD"]
    lines += ["The analysis is static, at %s V with an ideal supply at every feed point, and draws %s mW, the "
              "total of the sign-off's power check. The drop is given as a share of the supply."
              % (number(supply, 2), number(drawn * 1e3, 1)), ""]
    return lines


def scan_section(design, tracer, library, netlist_path):
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        raise InputError("%s has no scan_in or scan_out port" % shown(netlist_path))
    inputs = design.ports["scan_in"][1]
    outputs = design.ports["scan_out"][1]
    if len(inputs) != len(outputs):
        raise InputError("scan_in and scan_out differ in width")
    count = len(inputs)
    rows = []
    total = 0
    for index in range(count):
        try:
            flops, parities = tracer.chain(index, inputs[count - 1 - index], outputs[count - 1 - index])
            clocks = {tracer.clock(flop)[0] for flop, _ in flops}
        except scan_shift.ChainError as error:
            raise InputError("%s: %s" % (shown(netlist_path), error))
        if not flops:
            raise InputError("scan chain %d holds no flop" % index)
        leaves = set()
        for flop, _ in flops:
            net = tracer.single(flop, library.clock_pins(flop.type)[0])
            driver = tracer.drivers.get(net)
            leaves.add(driver[0].path if driver else "port")
        inversions = sum(1 for _, pin in flops if pin == "QN") + sum(parities)
        total += len(flops)
        rows.append([str(index), ", ".join("``%s``" % clock for clock in sorted(clocks)), number(len(flops)),
                     "inverted" if inversions % 2 else "true", str(len(leaves))])
    flop_count = sum(1 for cell in design.cells if library.kind(cell.type) == "flop")
    lines = list_table("Scan chains, traced from ``scan_in[i]`` to ``scan_out[i]`` in ``%s``" % shown(netlist_path),
                       ["Chain", "Clock", "Flops", "scan_out against scan_in", "Clock leaves"], rows,
                       [10, 16, 14, 30, 30])
    lines += ["The chains hold %s of the netlist's %s flops. With ``scan_en`` high, a chain with an odd number of "
              "inversions returns its pattern inverted. The clock leaves are the distinct cells (clock buffers and "
              "gates) that drive the clock pins of the chain's flops." % (number(total), number(flop_count)), ""]
    return lines


def estimate_section(models, wires, power, report, limits, config, platform):
    rows = []
    kit = os.path.join(platform, "lib", "NLDM")
    typical_only = []
    for macro in MACRO_CELLS:
        found = glob.glob(os.path.join(kit, macro + "*.lib*"))
        if not found:
            raise InputError("the kit has no Liberty for %s in %s" % (macro, kit))
        if not any(re.search(r"_(ss|ff|SS|FF)", os.path.basename(path)) for path in found):
            typical_only.append(macro)
    constraints = need(ROOT / "constraints" / "func.sdc", "constraints")
    derates = re.findall(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s+\$typical_only",
                         constraints.read_text())
    if typical_only:
        derate = ", ".join("%s %s" % (kind, value) for kind, value in derates) or "no derate"
        rows.append(["Timing through the SRAM macros at SS and FF (the block's internal paths, its minimum period)",
                     "The macros' typical-only Liberty (%s) with a derate of %s in constraints/func.sdc."
                     % (", ".join("``%s``" % name for name in typical_only), derate)])
    macro_power = limits.get("power", {}).get("macro_mw", {})
    if macro_power:
        rows.append(["Macro power in the power runs' estimate",
                     "Fixed figures from the specification's limits: %s. The macros have no power model."
                     % ", ".join("``%s`` %s mW" % (name, number(float(value), 1))
                                 for name, value in sorted(macro_power.items()))])
    for name, figure in (("power", "Sign-off power check"), ("ir", "Static drop")):
        notes = report[name].get("notes") or []
        if notes:
            rows.append([figure, "The sign-off's own notes: %s." % "; ".join(note.rstrip(".") for note in notes)])
    rows.append(["Macro column of the power runs", "The timer's reading of placeholder power tables in the macros' "
                 "typical-only Liberty (%s mW in the workload run)." % number(
                     next(run["macros"] for run in power["runs"] if run["run"] == "workload"), 3)])
    rows.append(["Standard-cell power", "%s, from the bench's activity in each run's window. No SS or FF power "
                 "is given." % power["corner"].split(",")[0]])
    if any(models[corner].leakage is None for corner in MODEL_CORNERS):
        rows.append(["Leakage of the block", "Not in the Liberty views. The leakage of the standard cells is part of "
                     "the power runs at the typical corner."])
    if wires != "extracted":
        rows.append(["Clock insertion delay and skew", "Estimated wires, not the extracted parasitics."])
    if config.get("power", {}).get("sources"):
        rows.append(["Feed points of the drop analysis", "Assumed positions on M9 in the sign-off configuration. "
                     "The chip's own grid decides where the current really enters."])
    return list_table("Figures that are estimates", ["Figure", "Rests on"], rows, [34, 66])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow", help="flow build folder (default build/flow)")
    parser.add_argument("--signoff", default="build/signoff/ossa_simt", help="output folder of a sign-off run with ir")
    parser.add_argument("--power", help="power hand-off summary (default BUILD/power/summary.txt)")
    parser.add_argument("--clock-report", help="clock report (default BUILD/final/clock_report.txt)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default BUILD/final/final.def)")
    parser.add_argument("--config", default="signoff/ossa_simt.toml", help="sign-off configuration")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition in ps (default 20)")
    parser.add_argument("--note", help="a sentence put at the head of the tables, such as where the build came from")
    parser.add_argument("--output", default=str(OUTPUT))
    options = parser.parse_args()

    build = Path(options.build)
    signoff = Path(options.signoff)
    views = build / "views"
    power_path = Path(options.power) if options.power else build / "power" / "summary.txt"
    clock_path = Path(options.clock_report) if options.clock_report else build / "final" / "clock_report.txt"
    def_path = Path(options.def_file) if options.def_file else build / "final" / "final.def"
    try:
        for name in VIEW_FILES:
            need(views / name, "make shift-sdc" if name == "ossa_simt_shift_pins.sdc" else "make views")
        need(clock_path, "make clock-report")
        need(def_path, "make final")
        need(power_path, "make power")
        config_path = need(options.config, "the sign-off configuration")
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        included = config.get("include", "")
        if isinstance(included, list):
            included = next((name for name in included if name.endswith(".limits.toml")), "")
        limits_path = need(included, "the limits that the configuration includes")
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)

        def path_of(name):
            return views / name

        abstract = read_lef(path_of("ossa_simt.lef"))
        models = {corner: TimingModel(path_of("ossa_simt_%s.lib" % corner)) for corner in MODEL_CORNERS}
        top = project.load().top
        design = netlist.read_verilog([path_of("ossa_simt.v")], top)
        library = liberty.Library(liberty.kit_files())
        tracer = scan_shift.Tracer(design, library)
        power = read_power(power_path)
        report = read_signoff(signoff)

        clock_lines, wires = clock_section(clock_path, models, options.transition)
        macro_lines, keepout_lines = floorplan_section(def_path, abstract, options.platform)
        sections = [
            ("views", views_section(build, abstract, models, design, path_of)),
            ("pins", pins_section(abstract, path_of("ossa_simt.lef"))),
            ("macros", macro_lines),
            ("keep-out", keepout_lines),
            ("clocks", clock_lines),
            ("port-timing", timing_section(models, options.transition, port_loads(limits))),
            ("first-stage", port_stages.tables(path_of("ossa_simt.v"), path_of("ossa_simt_ss.lib"),
                                               path_of("ossa_simt_func.sdc"), library)),
            ("power", power_section(power, power_path, report)),
            ("drop", drop_section(signoff, report, config)),
            ("scan", scan_section(design, tracer, library, path_of("ossa_simt.v"))),
            ("estimates", estimate_section(models, wires, power, report, limits, config, options.platform)),
        ]
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError, netlist.NetlistError,
            port_stages.StageError) as error:
        print("integration_tables: FAIL: %s" % error)
        return 1

    sources = "%s and %s" % (shown(build), shown(signoff))
    origin = ["The figures here were read from the flow build ``%s``, its power runs in ``%s`` and the sign-off run in "
              "``%s``." % (shown(build), shown(power_path.parent), shown(signoff))]
    if options.note:
        origin.append(options.note)
    lines = [".. Generated by scripts/integration_tables.py via make integration-tables from %s. Do not edit."
             % sources,
             "", "Ossa-SIMT hand-off figures", "==========================", ""]
    for name, body in [("source", [" ".join(origin), ""])] + sections:
        lines += [".. begin-%s" % name, ""] + body + [".. end-%s" % name, ""]
    output = Path(options.output)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print("integration_tables: wrote %s from %s" % (shown(output), sources))
    return 0


if __name__ == "__main__":
    sys.exit(main())
