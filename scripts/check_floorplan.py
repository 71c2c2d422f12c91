#!/usr/bin/env python3
"""Holds the layout and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
KEEPOUT_SIZE = 15.0
KEEPOUT_ALONG = 0.40
KEEPOUT_INSIDE = 20.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
MACRO_CHANNEL = 15.0
STACK_PIN_CHANNEL = 6.0
PAIR_GAP = 2.0
PLACE_TOLERANCE = 0.05
ROW_MIN_WIDTH = 14.0
REGISTER_MACRO = "fakeram_256x128"
STACK_MACRO = "fakeregfile_64x64"
CORE_CHAINS = 16
RING_CHAINS = 1
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
CLOCKS = ("clk", "ring_clk")
ASYNC_INPUTS = ("rst_n", "ring_rst_n")
SIDES = [
    ("north", re.compile(r"fe_")),
    ("east", re.compile(r"ls_")),
    ("south", re.compile(r"clk$")),
    ("west", re.compile(r"(ring_|scan_|rst_n$)")),
]
# every flavour's cells, since release 1.2 uses RVT as well
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        REGISTER_MACRO + ".lef", STACK_MACRO + ".lef"]
TURNED = {"W", "E", "FW", "FE"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"pass: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")
        return ok


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def spare_tie_net(name, prefix):
    """The tie net of a spare's cluster: spare_c07_nand2 is held by spare_c07_tie."""
    return prefix + name[len(prefix):].split("_", 1)[0] + "_tie"


def read_lefs(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT ([\d.\s-]+);", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            cells[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": " ".join(g for g in kind.groups() if g) if kind else "",
                "pins": pins,
            }
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        layers = re.findall(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "layers": set(), "places": [],
                               "direction": direction.group(1) if direction else "INPUT"})
        pins[name]["layers"].update(layers)
        if place:
            pins[name]["places"].append((int(place.group(1)) / units, int(place.group(2)) / units))
    blockages = []
    for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        kind = match.group(2) or ("PLACEMENT SOFT" if "SOFT" in match.group(3) or "PARTIAL" in match.group(3)
                                  else "PLACEMENT")
        blockages.append((kind, [int(v) / units for v in match.groups()[3:]]))
    special = []
    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[1]
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)([^\n]*)", item):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wire.group(3))
            via = re.search(r"\)\s+(\w+)\s*$", wire.group(3).strip())
            special.append({"net": net, "layer": wire.group(1), "width": int(wire.group(2)) / units,
                            "points": points, "via": via.group(1) if via else None, "units": units})
    nets = {}
    wired = {}
    segments = []
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
        if layers:
            wired[name] = layers
        for route in re.finditer(r"(?:ROUTED|NEW) (\w+)(.*?)(?=\bNEW\b|\+|$)", item, re.S):
            points, last = [], None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route.group(2)):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            if len(points) == 1:
                points.append(points[0])
            for a, b in zip(points, points[1:]):
                segments.append((name, route.group(1), [min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])]))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "special": special, "nets": nets, "wired": wired, "segments": segments}


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in TURNED:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner, slack=0.002):
    """Within two database units, as the flow rounds the keep-out's corners to its grid."""
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


def check_settings(settings, report):
    expected = {
        "utilization": UTILIZATION, "aspect_ratio": ASPECT_RATIO, "keepout_size": KEEPOUT_SIZE,
        "keepout_along": KEEPOUT_ALONG, "keepout_inside": KEEPOUT_INSIDE, "macro_channel": MACRO_CHANNEL,
        "pair_gap": PAIR_GAP, "row_min_width": ROW_MIN_WIDTH, "scan_chains_core": CORE_CHAINS,
        "scan_chains_ring": RING_CHAINS,
    }
    for key, value in expected.items():
        if report.check(key in settings, f"settings give {key}"):
            report.check(abs(float(settings[key]) - value) < 1e-9, f"setting {key} is {value} ({settings[key]})")
    if report.check("keepout_layers" in settings, "settings give keepout_layers"):
        report.check(settings["keepout_layers"].split() == KEEPOUT_LAYERS,
                     f"keep-out routing blockages on {' '.join(KEEPOUT_LAYERS)} ({settings['keepout_layers']})")
    for key in ("signal_layers", "clock_layers"):
        if not report.check(key in settings, f"settings give {key}"):
            continue
        bounds = [layer_number(name) for name in settings[key].split("-")]
        report.check(len(bounds) == 2 and None not in bounds and 1 <= bounds[0] <= bounds[1] <= TOP_SIGNAL_LAYER,
                     f"{key} {settings[key]} lie within M1 to M{TOP_SIGNAL_LAYER}")
    if report.check("supply_layers" in settings, "settings give supply_layers"):
        report.check(set(settings["supply_layers"].split()) == SUPPLY_LAYERS,
                     f"supply mesh on {' '.join(sorted(SUPPLY_LAYERS))} ({settings['supply_layers']})")
    alone = re.findall(r"(\S+)\s+\{(\w+)\s+(\w+)\s+[-0-9.]+\}", settings.get("pins_alone", ""))
    for side, pattern in SIDES:
        key = f"pins_{side}"
        names = [name for name, edge, _ in alone if edge == side]
        if key in settings:
            names += settings[key].split()
        if report.check(bool(names), f"settings place ports on the {side} edge"):
            report.check(all(pattern.match(name) for name in names), f"the {side} edge takes only {side} ports ({' '.join(names)})")


def core_of(design, margin):
    die = design["die"]
    return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]


def check_outline(design, core, report):
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is {ratio:.4f}:1, "
                 f"within {100 * ASPECT_TOLERANCE:.1f}% of {ASPECT_RATIO}:1")
    rows = design["rows"]
    if report.check(bool(rows), "the layout has rows"):
        span = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows)]
        report.check(abs(span[0] - core[0]) < 0.06 and abs(span[1] - core[1]) < 0.06 and abs(span[2] - core[2]) < 0.06,
                     f"rows start at the core ({core[0]:.3f}, {core[1]:.3f}) and end at x = {core[2]:.3f}")
        short = [r for r in rows if r[2] - r[0] < ROW_MIN_WIDTH - 1e-6]
        report.check(not short, f"every row is at least {ROW_MIN_WIDTH} um long, so it can hold a tap"
                     + (f" ({len(short)} shorter, the first at ({short[0][0]:.3f}, {short[0][1]:.3f}))" if short else ""))


def check_utilization(design, core, cells, report, measure_only=False):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            report.check(False, f"LEF has a size for {component['master']}")
            return
        area = cell["width"] * cell["height"]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        elif cell["class"] == "CORE":
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cell_area + macro_area) / core_area
    if measure_only:
        print(f"note: utilization ({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros over {core_area:.1f} um2) "
              f"is {100 * share:.2f}%; the outline was fixed on release 1.0's netlist at {100 * UTILIZATION:.0f}%")
        return
    report.check(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization ({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros over "
                 f"{core_area:.1f} um2) is {100 * share:.2f}%, within {100 * UTILIZATION_TOLERANCE:.1f} points "
                 f"of {100 * UTILIZATION:.0f}%")


def keepout_of(design, core, from_core):
    """The specification's keep-out, from the die's edges or, as releases 1.0 to 1.4 have it, the core's."""
    outline = core if from_core else design["die"]
    centre = (outline[0] + KEEPOUT_ALONG * (outline[2] - outline[0]), outline[1] + KEEPOUT_INSIDE)
    half = KEEPOUT_SIZE / 2
    return [centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half]


def check_keepout_reference(settings, report):
    """The core-based measure is taken only for a layout whose settings put the keep-out there."""
    reference = settings.get("keepout_reference")
    return report.check(reference == "core", "the settings place the keep-out from the core's edges, as "
                        f"--keepout-from-core measures it (keepout_reference {reference})")


def check_keepout(design, keepout, cells, report):
    where = f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f})"
    hard = [box for kind, box in design["blockages"] if kind == "PLACEMENT" and covers(box, keepout)]
    report.check(bool(hard), f"a hard placement blockage covers the keep-out {where}")
    for layer in KEEPOUT_LAYERS:
        report.check(any(kind == layer and covers(box, keepout) for kind, box in design["blockages"]),
                     f"a routing blockage on {layer} covers the keep-out")
    inside = [name for name, component in design["components"].items()
              if component["x"] is not None and overlaps(box_of(component, cells), keepout)]
    report.check(not inside, f"no cell overlaps the keep-out" + (f" ({len(inside)} do, such as {inside[0]})" if inside else ""))
    crossing = []
    for wire in design["special"]:
        number = layer_number(wire["layer"])
        if number is None or number > 5 or wire["via"] or len(wire["points"]) < 2:
            continue
        units = wire["units"]
        (x0, y0), (x1, y1) = wire["points"][0], wire["points"][1]
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        # special wires end flush with their points and spread half their width across
        half = wire["width"] / 2
        if x0 == x1:
            box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
        else:
            box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
        if overlaps(box, keepout):
            crossing.append(f"{wire['net']} on {wire['layer']}")
    report.check(not crossing, "the supply grid's M1 to M5 wires stop around the keep-out"
                 + (f" ({len(crossing)} cross it, such as {crossing[0]})" if crossing else ""))
    # signal wires and vias of a routed layout, segment by segment, on M1 to M5
    inner = [keepout[0] + 0.001, keepout[1] + 0.001, keepout[2] - 0.001, keepout[3] - 0.001]
    signals = sorted({f"{net} on {layer}" for net, layer, box in design["segments"]
                      if (layer_number(layer) or 99) <= 5 and overlaps(box, inner)})
    report.check(not signals, f"no signal wire on M1 to M5 in the keep-out ({len(design['segments'])} segments read)"
                 + (f": {len(signals)} cross it, such as {signals[0]}" if signals else ""))


def pin_side(rects, orient, width):
    centre = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
    mirrored = orient in {"FN", "S"}
    x = width - centre if mirrored else centre
    return "west" if x < width / 2 else "east"


def check_macros(design, core, keepout, cells, settings, report):
    components = design["components"]
    rams = sorted((c["x"], name) for name, c in components.items() if c["master"] == REGISTER_MACRO)
    if not report.check(len(rams) == 8, f"eight {REGISTER_MACRO} macros ({len(rams)})"):
        return
    if not report.check(all(components[name]["status"] == "FIXED" for _, name in rams), "register macros are fixed"):
        return
    ram = cells[REGISTER_MACRO]
    signal = [p["rects"] for p in ram["pins"].values() if p["use"] == "SIGNAL" and p["rects"]]
    pattern = settings.get("bank_pattern", "")
    for pair in range(4):
        west = components[rams[2 * pair][1]]
        east = components[rams[2 * pair + 1][1]]
        names = (rams[2 * pair][1], rams[2 * pair + 1][1])
        report.check(west["orient"] == "FN" and east["orient"] == "N",
                     f"pair {pair}: west macro MY and east macro R0 ({west['orient']}, {east['orient']} in DEF terms)")
        west_sides = {pin_side(r, west["orient"], ram["width"]) for r in signal}
        east_sides = {pin_side(r, east["orient"], ram["width"]) for r in signal}
        report.check(west_sides == {"east"} and east_sides == {"west"}, f"pair {pair}: pins face the channel")
        west_box = box_of(west, cells)
        east_box = box_of(east, cells)
        channel = east_box[0] - west_box[2]
        report.check(abs(channel - MACRO_CHANNEL) <= PLACE_TOLERANCE, f"pair {pair}: channel {channel:.3f} um")
        for name, box in zip(names, (west_box, east_box)):
            report.check(0 <= core[3] - box[3] <= PLACE_TOLERANCE,
                         f"{name} is flush with the north core edge ({core[3] - box[3]:.3f} um below it)")
        if pattern:
            banks = [re.search(pattern, name) for name in names]
            report.check(all(b and int(b.group(1)) == pair for b in banks), f"pair {pair} holds bank {pair}")
        if pair:
            previous = box_of(components[rams[2 * pair - 1][1]], cells)
            gap = west_box[0] - previous[2]
            report.check(abs(gap - PAIR_GAP) <= PLACE_TOLERANCE, f"pairs {pair - 1} and {pair} are {gap:.3f} um apart")
    report.check(abs(box_of(components[rams[0][1]], cells)[0] - core[0]) <= PLACE_TOLERANCE,
                 "bank 0 is flush with the west core edge")
    stacks = [c for c in components.values() if c["master"] == STACK_MACRO]
    if report.check(len(stacks) == 1 and stacks[0]["status"] == "FIXED", f"one fixed {STACK_MACRO} macro"):
        box = box_of(stacks[0], cells)
        stack = cells[STACK_MACRO]
        stack_pins = [p["rects"] for p in stack["pins"].values() if p["use"] == "SIGNAL" and p["rects"]]
        report.check(0 <= box[1] - core[1] <= PLACE_TOLERANCE,
                     f"the stack macro is flush with the south core edge ({box[1] - core[1]:.3f} um above it)")
        sides = {pin_side(r, stacks[0]["orient"], stack["width"]) for r in stack_pins}
        report.check(sides == {"west"}, f"the stack macro's pins face west ({' '.join(sorted(sides))})")
        keepout_east = keepout[2]
        channel = float(settings.get("stack_pin_channel", "0"))
        report.check(channel >= STACK_PIN_CHANNEL and box[0] - channel >= keepout_east,
                     f"a pin channel of {channel:.2f} um (at least {STACK_PIN_CHANNEL}) lies between the keep-out "
                     f"and the stack macro (macro at x = {box[0]:.3f}, keep-out ends at {keepout_east:.3f})")
        soft = [b for kind, b in design["blockages"] if kind == "PLACEMENT SOFT"]
        strip = [box[0] - channel, box[1], box[0], box[3]]
        report.check(any(covers(b, [strip[0] + 0.01, strip[1] + 0.01, strip[2] - 0.01, strip[3] - 0.01]) for b in soft),
                     "a soft placement blockage keeps the pin channel free of cells")


def check_pins(design, report):
    die = design["die"]
    wrong = []
    signal = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layers"] <= SUPPLY_LAYERS and pin["layers"],
                         f"supply pin {name} on {' '.join(sorted(pin['layers']))}, within M8 and M9")
            continue
        signal += 1
        expected = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if expected is None or not pin["places"]:
            wrong.append(f"{name} (no side)")
            continue
        x, y = pin["places"][0]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != expected or distances[side] > 0.5:
            wrong.append(f"{name} on the {side} edge, not the {expected}")
        if any((layer_number(layer) or 99) > TOP_SIGNAL_LAYER for layer in pin["layers"]):
            wrong.append(f"{name} on {' '.join(pin['layers'])}")
    report.check(signal > 0 and not wrong, f"{signal} signal pins on their edges and layers"
                 + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))


def check_supply_layers(design, report):
    layers = {wire["layer"] for wire in design["special"]}
    report.check(SUPPLY_LAYERS <= layers, f"the supply grid has a mesh on {' '.join(sorted(SUPPLY_LAYERS))}")
    high = [name for name, layers in design["wired"].items()
            if any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in layers)]
    report.check(not high, f"no signal wire above M{TOP_SIGNAL_LAYER} ({len(design['wired'])} nets wired so far)"
                 + (f"; {len(high)} are, such as {high[0]}" if high else ""))


class Netlist:
    def __init__(self, design, cells):
        self.cells = cells
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
        self.driver = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (owner, pin)
                elif self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)

    def master(self, owner):
        return self.components[owner]["master"] if owner in self.components else ""

    def direction(self, owner, pin):
        cell = self.cells.get(self.master(owner))
        return cell["pins"].get(pin, {}).get("direction", "INPUT") if cell else "INPUT"

    def through_buffers(self, net):
        """The nets and the pins that a net reaches through buffers and inverters."""
        reached, ends, todo = {net}, set(), [net]
        while todo:
            for owner, pin in self.nets[todo.pop()]:
                if owner != "PIN" and re.match(r"(BUF|HB|INV)", self.master(owner)) and pin == "A":
                    output = self.pin_net.get((owner, "Y"))
                    if output and output not in reached:
                        reached.add(output)
                        todo.append(output)
                elif owner == "PIN" or self.direction(owner, pin) != "OUTPUT":
                    ends.add((owner, pin))
        return reached, ends

    def source(self, owner, pin):
        """The port behind a pin through buffers, inverters and clock gates, or the first other cell."""
        net = self.pin_net.get((owner, pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for o, p in self.nets[net] if o == "PIN"]
            if ports:
                return ("PIN", ports[0])
            driver = self.driver.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = self.pin_net.get((driver[0], "A"))
            else:
                return driver
        return None


def check_chains(design, cells, settings, report):
    netlist = Netlist(design, cells)
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix)}
    others = [name for name, c in design["components"].items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(not others, "every flop is a scan flop" + (f" ({len(others)} are not, such as {others[0]})" if others else ""))
    seen = set()
    lengths = []
    for index in range(CORE_CHAINS + RING_CHAINS):
        clock = "clk" if index < CORE_CHAINS else "ring_clk"
        net = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        problem = None
        for _ in range(len(flops) + 2):
            if net is None:
                problem = "the chain is open"
                break
            reached, ends = netlist.through_buffers(net)
            gates = [owner for owner, pin in ends if pin == "A" and netlist.master(owner).startswith("AND2")
                     and netlist.source(owner, "B") == ("PIN", "scan_en")]
            outputs = set().union(*[netlist.through_buffers(netlist.pin_net[(gate, "Y")])[1] for gate in gates])
            if ("PIN", f"scan_out[{index}]") in outputs:
                break
            loads = [owner for owner, pin in ends if pin == "SI" and owner in flops]
            if len(loads) != 1:
                problem = f"net {net} reaches {len(loads)} scan inputs"
                break
            flop = loads[0]
            if flop in seen:
                problem = f"{flop} is on two chains"
                break
            seen.add(flop)
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
        else:
            problem = "the chain does not end at its scan output"
        if not report.check(problem is None and chain, f"chain {index} runs from scan_in[{index}] to scan_out[{index}], "
                            "which scan_en gates"
                            + (f" ({problem})" if problem else "")):
            continue
        lengths.append(len(chain))
        clocks = {netlist.source(flop, "CLK") for flop in chain}
        report.check(clocks == {("PIN", clock)}, f"chain {index}: {len(chain)} flops, all on {clock}"
                     + ("" if clocks == {("PIN", clock)} else f" (found {sorted(str(c) for c in clocks)})"))
        last = chain[-1]
        data = netlist.source(last, "D")
        first_stage = False
        if data and data[0] == "PIN":
            first_stage = data[1] in ASYNC_INPUTS
        elif data and netlist.master(data[0]).startswith("SDF"):
            first_stage = netlist.source(data[0], "CLK") != ("PIN", clock)
        report.check(not first_stage, f"chain {index} does not end on a synchronizer's first stage ({last})")
    if prefix is None:
        report.check(len(seen) == len(flops), f"all {len(flops)} scan flops are on a chain ({len(seen)})")
    else:
        check_spare_flops(netlist, flops, spares, seen, prefix, report)

    # scan_en reaches every scan enable through a tree of buffers of bounded fanout
    fanout = int(settings.get("scan_enable_fanout", "0"))
    enables = [(name, "SE") for name, c in design["components"].items()
               if re.match(r"(SDF|ICG)", c["master"]) and name not in spares]
    wrong = [f"{name}/{pin}" for name, pin in enables if netlist.source(name, pin) != ("PIN", "scan_en")]
    report.check(not wrong, f"scan_en drives all {len(enables)} scan enables through buffers"
                 + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    tree = netlist.through_buffers(netlist.pin_net[("PIN", "scan_en")])[0]
    widest = max(len([c for c in netlist.nets[net] if c[0] != "PIN" and netlist.direction(*c) != "OUTPUT"]) for net in tree)
    report.check(len(tree) > 1 and widest <= fanout,
                 f"scan_en is a buffer tree of {len(tree)} nets, none with more than {fanout} loads ({widest})")
    core = lengths[:CORE_CHAINS]
    if report.check(len(core) == CORE_CHAINS, f"{CORE_CHAINS} chains on clk"):
        report.check(max(core) - min(core) <= 1, f"clk chains balanced within one flop ({min(core)} to {max(core)})")


def check_spare_flops(netlist, flops, spares, seen, prefix, report):
    """Spare flops stay off the chains with every input on their cluster's tie net; the others are all on one."""
    functional = flops - spares
    report.check(bool(prefix), f"settings give a spare_prefix ({prefix!r})")
    chained = sorted(seen & spares)
    report.check(not chained, f"{len(spares)} spare flops ({prefix}*), set apart from the scan flops, are on no chain"
                 + (f" ({len(chained)} on one, such as {chained[0]})" if chained else ""))
    loose = [f"{name}/{pin}" for name in sorted(spares) for pin in ("SI", "SE", "D", "CLK")
             if netlist.pin_net.get((name, pin)) != spare_tie_net(name, prefix)]
    report.check(not loose, "the spare flops' SI, SE, D and CLK are on their cluster's tie net"
                 + (f" ({len(loose)} off it, such as {loose[0]})" if loose else ""))
    off = sorted(functional - seen)
    report.check(not off, f"all {len(functional)} scan flops are on a chain ({len(seen - spares)})"
                 + (f"; {len(off)} off every chain, such as {off[0]}" if off else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings (flow/settings.tcl); a second file is read over the first, and a "
                        "file that sets spare_prefix sets the spare flops apart from the chains")
    parser.add_argument("--outline-of-release", action="store_true",
                        help="the outline was fixed on an earlier release's netlist, so the starting utilization "
                        "is reported and not held to its target")
    parser.add_argument("--keepout-from-core", action="store_true",
                        help="measure the keep-out from the core's edges, as releases 1.0 to 1.4 were built, and not "
                        "from the die's; refused unless the settings say keepout_reference core")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for LEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, scan flops in")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    args = parser.parse_args()

    lefs = [Path(args.platform) / "lef" / name for name in LEFS]
    missing = [str(p) for p in [*map(Path, args.settings), Path(args.floorplan), Path(args.placed), *lefs] if not p.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL: input {path} is missing")
        return 1

    report = Report()
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    cells = read_lefs(lefs)
    check_settings(settings, report)
    margin = float(settings.get("core_margin", "nan"))
    if not report.check(margin == margin, "settings give core_margin"):
        return 1
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    core = core_of(placed, margin)
    check_outline(placed, core, report)
    check_utilization(floorplan, core_of(floorplan, margin), cells, report, args.outline_of_release)
    from_core = args.keepout_from_core and check_keepout_reference(settings, report)
    keepout = keepout_of(placed, core, from_core)
    check_keepout(placed, keepout, cells, report)
    check_macros(placed, core, keepout, cells, settings, report)
    check_pins(placed, report)
    check_supply_layers(placed, report)
    check_chains(placed, cells, settings, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
