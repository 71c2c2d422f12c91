#!/usr/bin/env python3
"""Global-route congestion map: per gcell edge, the nets whose guides cross it along the layer's direction over the DEF's tracks left by macros, blockages and supply metal less the layer adjustment, and each gcell at its worst edge."""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

TECH_LEF = "asap7_tech_1x_201209.lef"
SCALE_TOP = 1.2
THRESHOLDS = (0.8, 0.9, 1.0)
TOP_COUNT = 10
PIXELS_PER_UM = 3.0
MARGIN = 12

# 5x7 glyphs, one hex byte a row with the left column in bit 4
GLYPHS = (
    "A0E11111F111111 B1E11111E11111E C0E11101010110E D1E11111111111E E1F10101E10101F F1F10101E101010 "
    "G0E11101711110F H1111111F111111 I0E04040404040E J0702020202120C K11121418141211 L1010101010101F "
    "M111B1515111111 N11111915131111 O0E11111111110E P1E11111E101010 Q0E11111115120D R1E11111E141211 "
    "S0F10100E01011E T1F040404040404 U1111111111110E V11111111110A04 W1111111515150A X11110A040A1111 "
    "Y11110A04040404 Z1F01020408101F 00E11131519110E 1040C040404040E 20E11010204081F 31F02040201110E "
    "402060A121F0202 51F101E0101110E 60608101E11110E 71F010204080808 80E11110E11110E 90E11110F01020C "
    ".00000000000C0C ,000000000C0408 :000C0C000C0C00 %18190204081303 -0000001F000000 /00010204081000 "
    "(02040808080402 )08040202020408 <02040810080402 >08040201020408 =00001F001F0000 +0004041F040400 "
    "_0000000000001F"
)
FONT = {item[0]: [int(item[1 + 2 * row:3 + 2 * row], 16) for row in range(7)] for item in GLYPHS.split()}

# ratio colours from idle to overflow
COLOUR_STOPS = [
    (0.0, (18, 18, 48)), (0.5, (40, 80, 190)), (0.7, (30, 160, 140)), (0.8, (230, 215, 40)),
    (0.9, (245, 140, 30)), (1.0, (215, 25, 25)), (SCALE_TOP, (255, 190, 225)),
]
NO_ROUTING = (70, 70, 70)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
DIE_LINE = (0, 0, 0)
MACRO_LINE = (255, 255, 255)
BLOCKAGE_LINE = (0, 230, 255)
OVERFLOW_MARK = (255, 0, 255)


class InputError(Exception):
    pass


# inputs

def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}") from None


def read_settings(path):
    text = read_text(path, "settings")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    if "route_adjustments" not in settings or "signal_layers" not in settings:
        raise InputError(f"settings {path}: route_adjustments or signal_layers is not set")
    words = settings["route_adjustments"].split()
    try:
        adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    except ValueError:
        raise InputError(f"settings {path}: route_adjustments is not a list of layers and shares") from None
    match = re.fullmatch(r"M(\d+)-M(\d+)", settings["signal_layers"])
    if not match or len(words) % 2:
        raise InputError(f"settings {path}: cannot read signal_layers or route_adjustments")
    layers = [f"M{n}" for n in range(int(match.group(1)), int(match.group(2)) + 1)]
    return layers, adjustments


def read_tech_lef(path):
    text = read_text(path, "technology LEF")
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))?", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        table = re.search(r"^\s*SPACINGTABLE.*?WIDTH [\d.]+ ([\d.]+)", body, re.M | re.S)
        if not (direction and pitch and width):
            raise InputError(f"technology LEF {path}: layer {match.group(1)} lacks direction, pitch or width")
        horizontal = direction.group(1) == "HORIZONTAL"
        # a pair of pitches is x then y, and tracks of a horizontal layer are spaced in y
        across = pitch.group(2) if horizontal and pitch.group(2) else pitch.group(1)
        layers[match.group(1)] = {
            "horizontal": horizontal,
            "pitch": float(across),
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)) if spacing else float(table.group(1)) if table else 0.0,
        }
    if not layers:
        raise InputError(f"technology LEF {path}: no routing layer")
    return layers


def read_macro_lef(path, master):
    text = read_text(path, "macro LEF")
    match = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    if not re.search(r"CLASS BLOCK", body):
        return None
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not size:
        raise InputError(f"macro LEF {path}: {master} has no SIZE")
    layers = set(re.findall(r"LAYER (\w+)", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), layers


def def_section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise InputError(f"DEF {path}: {name} has no END")
    return text[start.end():end]


def read_def(path, lef_dir):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]

    tracks = defaultdict(list)
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)].append(int(start) + int(step) * np.arange(int(count)))
    tracks = {key: np.unique(np.concatenate(parts)) for key, parts in tracks.items()}
    grid = {axis: int(step) for axis, step in re.findall(r"^GCELLGRID ([XY]) -?\d+ DO \d+ STEP (\d+)", text, re.M)}

    # macros: placed components whose master has a block LEF of its own in the kit
    placed = re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                        def_section(text, "COMPONENTS", path), re.M)
    masters = {}
    for master in {item[1] for item in placed}:
        lef = Path(lef_dir) / f"{master}.lef"
        masters[master] = read_macro_lef(lef, master) if lef.is_file() else None
    macros = []
    for name, master, x, y, orient in placed:
        if masters[master] is None:
            continue
        width, height, layers = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x), int(y)
        macros.append({"name": name, "master": master, "layers": layers,
                       "box": (x, y, x + round(width * units), y + round(height * units))})

    blockages = []
    for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             def_section(text, "BLOCKAGES", path)):
        blockages.append({"layer": match.group(2), "soft": bool(re.search(r"SOFT|PARTIAL", match.group(3))),
                          "box": tuple(int(v) for v in match.groups()[3:])})

    # Supply wires are paths of two points. Of their vias only those with metal rectangles of their own
    # are taken, since the generated ones sit on the rails and straps that they join.
    via_metal = defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", def_section(text, "VIAS", path), re.M | re.S):
        for layer, *corner in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
            via_metal[match.group(1)].append((layer, tuple(int(v) for v in corner)))
    supply = []
    special = def_section(text, "SPECIALNETS", path)
    for x, y, via in re.findall(r"(?:ROUTED|NEW) \w+ 0(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) (\w+)", special):
        x, y = int(x), int(y)
        for layer, (x0, y0, x1, y1) in via_metal.get(via, []):
            supply.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    pattern = r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)"
    for match in re.finditer(pattern, special):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0, half = int(x0), int(y0), int(width) // 2
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if half == 0:
            continue
        if x0 == x1:
            supply.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        else:
            supply.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
    return {"units": units, "die": die, "tracks": tracks, "grid": grid, "macros": macros,
            "blockages": blockages, "supply": supply}


def read_guides(path, known_layers):
    text = read_text(path, "guides")
    nets = []
    name, boxes = None, None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if boxes is None:
            if words == ["("]:
                if name is None:
                    raise InputError(f"guides {path}:{number}: '(' without a net name")
                boxes = []
            elif words == [")"] or len(words) != 1 or name is not None:
                raise InputError(f"guides {path}:{number}: expected a net name, read '{line.strip()}'")
            else:
                name = words[0]
        elif words == [")"]:
            nets.append((name, boxes))
            name, boxes = None, None
        else:
            if len(words) != 5 or words[4] not in known_layers:
                raise InputError(f"guides {path}:{number}: expected 'x0 y0 x1 y1 layer', read '{line.strip()}'")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError(f"guides {path}:{number}: coordinates are not integers") from None
            if x1 <= x0 or y1 <= y0:
                raise InputError(f"guides {path}:{number}: empty box")
            boxes.append((x0, y0, x1, y1, words[4]))
    if name is not None:
        raise InputError(f"guides {path}: net {name} is not closed")
    if not nets:
        raise InputError(f"guides {path}: no net")
    return nets


def read_congestion(path, units):
    text = read_text(path, "congestion report")
    marks = []
    kind, figures = None, None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind, figures = line.split(":", 1)[1].strip(), None
        elif line.startswith("bbox"):
            match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+", line)
            if not match or kind is None:
                raise InputError(f"congestion report {path}:{number}: cannot read '{line}'")
            marks.append((kind, tuple(round(float(v) * units) for v in match.groups()), figures))
            kind = None
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            figures = (int(match.group(2)), int(match.group(1))) if match else None
        elif line and not line.startswith("srcs:"):
            raise InputError(f"congestion report {path}:{number}: unexpected line '{line}'")
    if kind is not None:
        raise InputError(f"congestion report {path}: the last violation has no bbox")
    return marks


def read_router_table(path, layers):
    text = read_text(path, "router log")
    start = text.find("Final congestion report")
    if start < 0:
        raise InputError(f"router log {path}: no final congestion report")
    table = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s*(\w+)\s+(\d+)\s+(\d+)\s+[\d.]+%", line)
        if match and match.group(1) == "Total":
            break
        if match:
            table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif not re.match(r"\s*(Layer\s|-+\s*$)", line):
            raise InputError(f"router log {path}: cannot read '{line.strip()}' in the final congestion report")
    missing = [layer for layer in layers if layer not in table]
    if missing:
        raise InputError(f"router log {path}: the final congestion report has no {', '.join(missing)}")
    return table


# gcell grid, capacity and usage

def gcell_grid(nets, design, path):
    die = design["die"]
    inner = [value - die[axis] for _, boxes in nets for box in boxes for axis, value in zip((0, 1, 0, 1), box[:4])
             if value not in (die[axis], die[axis + 2])]
    step = math.gcd(*inner) if inner else 0
    if design["grid"]:
        step = design["grid"].get("X", step)
    if step < 10 or (inner and math.gcd(step, *inner) != step):
        raise InputError(f"guides {path}: the boxes lie on no common gcell grid (step {step})")
    edges = []
    for low, high in ((die[0], die[2]), (die[1], die[3])):
        count = max(1, (high - low) // step)
        # the last gcell takes the remainder, as the router does
        edges.append(np.append(low + step * np.arange(count), high))
    return edges[0], edges[1], step


def edge_capacity(layer, rules, share, design, edges_x, edges_y):
    horizontal = rules["horizontal"]
    axis = "Y" if horizontal else "X"
    units = design["units"]
    die = design["die"]
    positions = design["tracks"].get((layer, axis))
    if positions is None:
        pitch = round(rules["pitch"] * units)
        low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
        positions = np.arange(low + pitch // 2, high, pitch)
    across_edges, along_edges = (edges_y, edges_x) if horizontal else (edges_x, edges_y)
    cells = len(along_edges) - 1
    centres = (along_edges[:-1] + along_edges[1:]) / 2

    shapes = [m["box"] for m in design["macros"] if layer in m["layers"]]
    shapes += [b["box"] for b in design["blockages"] if b["layer"] == layer]
    shapes += [box for wire_layer, box in design["supply"] if wire_layer == layer]

    # As in the router, a track crosses from one gcell centre to the next, and a shape closer than spacing to
    # it anywhere on that span takes it off that edge.
    reach = round((rules["spacing"] + rules["width"] / 2) * units)
    blocked = np.zeros((len(positions), max(cells - 1, 1)), bool)
    for box in shapes:
        across_low, across_high, along_low, along_high = (
            (box[1], box[3], box[0], box[2]) if horizontal else (box[0], box[2], box[1], box[3]))
        first = np.searchsorted(positions, across_low - reach, side="right")
        last = np.searchsorted(positions, across_high + reach, side="left")
        low = max(0, np.searchsorted(centres, along_low, side="right") - 1)
        high = min(cells - 1, np.searchsorted(centres, along_high, side="left"))
        if first < last and low < high:
            blocked[first:last, low:high] = True

    # open tracks of each edge, gcell by gcell across the routing direction
    row_of_track = np.searchsorted(across_edges, positions, side="right") - 1
    inside = (row_of_track >= 0) & (row_of_track < len(across_edges) - 1)
    open_tracks = np.zeros((len(across_edges) - 1, blocked.shape[1]))
    np.add.at(open_tracks, row_of_track[inside], (~blocked[inside]).astype(float))

    # The router keeps whole tracks of an edge after the adjustment.
    capacity = np.floor(open_tracks * (1.0 - share) + 1e-9)[:, :cells - 1]
    return capacity.T if horizontal else capacity


def edge_shape(horizontal, edges_x, edges_y):
    count_x, count_y = len(edges_x) - 1, len(edges_y) - 1
    return (count_x - 1, count_y) if horizontal else (count_x, count_y - 1)


def edge_demand(nets, layers, rules, edges_x, edges_y, guide_path):
    # A box spanning gcells i to k along the layer's direction crosses the k - i edges between them, in every
    # row it covers. Pin and via boxes of one gcell cross none, and a net counts each edge once.
    shapes = {layer: edge_shape(rules[layer]["horizontal"], edges_x, edges_y) for layer in layers}
    crossings = {layer: [] for layer in layers}
    for name, boxes in nets:
        seen = {layer: set() for layer in layers}
        for x0, y0, x1, y1, layer in boxes:
            if layer not in seen:
                continue
            if x0 < edges_x[0] or y0 < edges_y[0] or x1 > edges_x[-1] or y1 > edges_y[-1]:
                raise InputError(f"guides {guide_path}: a box of net {name} lies outside the die")
            i0 = np.searchsorted(edges_x, x0, side="right") - 1
            i1 = np.searchsorted(edges_x, x1, side="left")
            j0 = np.searchsorted(edges_y, y0, side="right") - 1
            j1 = np.searchsorted(edges_y, y1, side="left")
            rows = shapes[layer][1]
            if rules[layer]["horizontal"]:
                seen[layer].update(i * rows + j for i in range(i0, i1 - 1) for j in range(j0, j1))
            else:
                seen[layer].update(i * rows + j for i in range(i0, i1) for j in range(j0, j1 - 1))
        for layer, flat in seen.items():
            crossings[layer].extend(flat)
    return {layer: np.bincount(np.array(crossings[layer], dtype=np.int64),
                               minlength=shapes[layer][0] * shapes[layer][1]).reshape(shapes[layer])
            for layer in layers}


# per gcell, the worse of its two edges in one direction
def worse_edge(demand, capacity, horizontal):
    axis = 0 if horizontal else 1
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 0, demand / capacity, np.nan)
    padding = [(0, 0), (0, 0)]
    padding[axis] = (1, 1)
    ratio = np.pad(ratio, padding, constant_values=np.nan)
    demand = np.pad(demand, padding)
    capacity = np.pad(capacity, padding)
    low = [slice(None), slice(None)]
    high = [slice(None), slice(None)]
    low[axis], high[axis] = slice(None, -1), slice(1, None)
    low, high = tuple(low), tuple(high)
    take_high = np.nan_to_num(ratio[high], nan=-1.0) > np.nan_to_num(ratio[low], nan=-1.0)
    return (np.where(take_high, demand[high], demand[low]), np.where(take_high, capacity[high], capacity[low]),
            np.where(take_high, ratio[high], ratio[low]))


# picture

def colour_scale(values):
    stops = np.array([stop for stop, _ in COLOUR_STOPS])
    colours = np.array([colour for _, colour in COLOUR_STOPS], dtype=float)
    clipped = np.clip(values, 0.0, SCALE_TOP)
    channels = [np.interp(clipped, stops, colours[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, x, y, text, colour, size=2):
    for character in text.upper():
        rows = FONT.get(character, [0] * 7)
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def draw_box(image, left, top, right, bottom, colour, width=1, dash=0):
    height_px, width_px = image.shape[:2]
    left, right = max(0, left), min(width_px - 1, right)
    top, bottom = max(0, top), min(height_px - 1, bottom)
    mask_x = np.ones(right - left + 1, bool)
    mask_y = np.ones(bottom - top + 1, bool)
    if dash:
        mask_x = (np.arange(right - left + 1) // dash) % 2 == 0
        mask_y = (np.arange(bottom - top + 1) // dash) % 2 == 0
    for offset in range(width):
        for row in (top + offset, bottom - offset):
            image[row, left:right + 1][mask_x] = colour
        for column in (left + offset, right - offset):
            image[top:bottom + 1, column][mask_y] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def picture(path, ratio, edges_x, edges_y, design, marks, peak):
    units = design["units"]
    die = design["die"]
    scale = PIXELS_PER_UM / units
    map_width = round((die[2] - die[0]) * scale)
    map_height = round((die[3] - die[1]) * scale)
    title_height, legend_height = 30, 74
    image = np.full((title_height + map_height + legend_height, map_width + 2 * MARGIN, 3), BACKGROUND, np.uint8)

    def to_pixel(x, y):
        return MARGIN + round((x - die[0]) * scale), title_height + round((die[3] - y) * scale)

    draw_text(image, MARGIN, 8, "Global route congestion: crossings / capacity, worst edge", INK)

    # heat map, one gcell a block of pixels
    xs = die[0] + (np.arange(map_width) + 0.5) / scale
    ys = die[3] - (np.arange(map_height) + 0.5) / scale
    columns = np.clip(np.searchsorted(edges_x, xs, side="right") - 1, 0, ratio.shape[0] - 1)
    rows = np.clip(np.searchsorted(edges_y, ys, side="right") - 1, 0, ratio.shape[1] - 1)
    values = ratio[columns[None, :], rows[:, None]]
    tile = colour_scale(np.nan_to_num(values))
    tile[np.isnan(values)] = NO_ROUTING
    image[title_height:title_height + map_height, MARGIN:MARGIN + map_width] = tile

    left, top = to_pixel(die[0], die[3])
    right, bottom = to_pixel(die[2], die[1])
    draw_box(image, left - 1, top - 1, right, bottom, DIE_LINE)
    for macro in design["macros"]:
        x0, y0, x1, y1 = macro["box"]
        (left, top), (right, bottom) = to_pixel(x0, y1), to_pixel(x1, y0)
        draw_box(image, left, top, right, bottom, MACRO_LINE, width=2)
    for box in {(b["box"], b["soft"]) for b in design["blockages"]}:
        (x0, y0, x1, y1), soft = box
        (left, top), (right, bottom) = to_pixel(x0, y1), to_pixel(x1, y0)
        draw_box(image, left, top, right, bottom, BLOCKAGE_LINE, width=2, dash=4 if soft else 0)
    for _, (x0, y0, x1, y1) in marks:
        column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
        draw_box(image, column - 5, row - 5, column + 5, row + 5, OVERFLOW_MARK, width=2)

    # colour bar and key
    base = title_height + map_height + 8
    bar_width = 360
    stops = np.linspace(0.0, SCALE_TOP, bar_width)
    image[base:base + 14, MARGIN:MARGIN + bar_width] = colour_scale(stops)[None, :, :]
    draw_box(image, MARGIN, base, MARGIN + bar_width - 1, base + 13, INK)
    for tick in (0.0, 0.5, 0.8, 0.9, 1.0, SCALE_TOP):
        column = MARGIN + round(tick / SCALE_TOP * (bar_width - 1))
        image[base + 14:base + 18, column] = INK
        label = f"{tick * 100:.0f}"
        draw_text(image, max(MARGIN, column - len(label) * 3), base + 21, label, INK, size=1)
    draw_text(image, MARGIN + bar_width + 24, base + 2, "% of capacity", INK)
    draw_text(image, MARGIN + bar_width + 24, base + 20, "overflow marks: gcells of the congestion report", INK, size=1)

    key = base + 36
    x = MARGIN
    for colour, label, dash in ((MACRO_LINE, "macro", 0), (BLOCKAGE_LINE, "keep-out", 0),
                                (BLOCKAGE_LINE, "soft blockage", 4), (OVERFLOW_MARK, "overflow", 0)):
        image[key:key + 14, x:x + 22] = (150, 150, 150)
        draw_box(image, x + 3, key + 3, x + 18, key + 10, colour, width=2, dash=dash)
        x = draw_text(image, x + 28, key + 1, label, INK) + 12
    image[key:key + 14, x:x + 22] = NO_ROUTING
    draw_text(image, x + 28, key + 1, "no tracks", INK)
    draw_text(image, MARGIN, key + 22, peak, INK, size=1)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="routing guides written after global_route")
    parser.add_argument("--report", required=True, help="the router's congestion report of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout (cts.def or a later stage)")
    parser.add_argument("--settings", required=True, help="the flow's settings (flow/settings.tcl)")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for the LEFs")
    parser.add_argument("--log", help="the router's log of the same run, for its resource and demand per layer")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        layers, adjustments = read_settings(args.settings)
        rules = read_tech_lef(Path(args.platform) / "lef" / TECH_LEF)
        missing = [layer for layer in layers if layer not in rules]
        if missing:
            raise InputError(f"technology LEF has no routing layer {', '.join(missing)}")
        router = read_router_table(args.log, layers) if args.log else None
        design = read_def(args.def_file, Path(args.platform) / "lef")
        nets = read_guides(args.guide, rules)
        marks = read_congestion(args.report, design["units"])
        edges_x, edges_y, step = gcell_grid(nets, design, args.guide)
        usage = edge_demand(nets, layers, rules, edges_x, edges_y, args.guide)
        die = design["die"]
        for _, (x0, y0, x1, y1), _ in marks:
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                raise InputError(f"congestion report {args.report}: a gcell lies outside the die of {args.def_file}")
    except InputError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    # per-layer table
    units = design["units"]
    demand = {h: np.zeros(edge_shape(h, edges_x, edges_y)) for h in (True, False)}
    capacity = {h: np.zeros(edge_shape(h, edges_x, edges_y)) for h in (True, False)}
    print(f"gcells: {len(edges_x) - 1} x {len(edges_y) - 1} of {step / units:.3f} um, {len(nets)} nets, "
          f"{len(design['macros'])} macros, {len(marks)} overflowing gcells in the report")
    print("capacity and demand in tracks across gcell edges, summed over each layer"
          + (", against the router's resource and demand" if router else ""))
    header = f"{'layer':6} {'dir':>3} {'adjust':>7} {'capacity':>10} {'demand':>9} {'usage':>7}"
    if router:
        header += f" {'router cap':>11} {'router dem':>11} {'demand/router':>14}"
    print(header)
    for layer in layers:
        horizontal = rules[layer]["horizontal"]
        share = adjustments.get(layer, 0.0)
        tracks = edge_capacity(layer, rules[layer], share, design, edges_x, edges_y)
        used = usage[layer]
        demand[horizontal] += used
        capacity[horizontal] += tracks
        line = (f"{layer:6} {'H' if horizontal else 'V':>3} {share:7.2f} {tracks.sum():10.0f} {used.sum():9d} "
                f"{used.sum() / max(tracks.sum(), 1.0):7.1%}")
        if router:
            resource, routed = router[layer]
            line += f" {resource:11d} {routed:11d} {used.sum() / routed if routed else math.nan:14.3f}"
        print(line)
    if router:
        total = sum(int(usage[layer].sum()) for layer in layers)
        routed = sum(router[layer][1] for layer in layers)
        print(f"{'total':6} {'':>3} {'':>7} {'':>10} {total:9d} {'':>7} {'':>11} {routed:11d} {total / max(routed, 1):14.3f}")

    # An edge without tracks drops out of the ratio, since the router gives it no capacity either.
    for horizontal, name in ((True, "horizontal"), (False, "vertical")):
        stranded = (capacity[horizontal] <= 0) & (demand[horizontal] > 0)
        if stranded.any():
            print(f"{np.count_nonzero(stranded)} {name} edges without tracks are crossed by "
                  f"{demand[horizontal][stranded].sum():.0f} guides, left out of the ratio")
    cell = {h: worse_edge(demand[h], capacity[h], h) for h in (True, False)}
    ratio = np.fmax(cell[True][2], cell[False][2])
    shown = ratio[np.isfinite(ratio)]
    if not shown.size:
        print("congestion_map: no gcell has routing capacity", file=sys.stderr)
        return 1

    print(f"\ntop {TOP_COUNT} gcells by demand over capacity (worst edge of either direction):")
    print(f"{'x0 um':>8} {'y0 um':>8} {'x1 um':>8} {'y1 um':>8} {'ratio':>7}  {'H demand/cap':>13}  {'V demand/cap':>13}")
    order = np.argsort(np.nan_to_num(ratio, nan=-1.0), axis=None)[::-1][:TOP_COUNT]
    for flat in order:
        i, j = np.unravel_index(flat, ratio.shape)
        box = [edges_x[i], edges_y[j], edges_x[i + 1], edges_y[j + 1]]
        print(" ".join(f"{v / units:8.2f}" for v in box) + f" {ratio[i, j]:7.2f}  "
              f"{cell[True][0][i, j]:5.0f} / {cell[True][1][i, j]:5.0f}  {cell[False][0][i, j]:5.0f} / {cell[False][1][i, j]:5.0f}")

    print(f"\n{shown.size} gcells with tracks, mean {shown.mean():.1%}")
    for threshold in THRESHOLDS:
        share = np.count_nonzero(shown > threshold) / shown.size
        print(f"above {threshold:.0%}: {share:7.2%} of gcells ({np.count_nonzero(shown > threshold)})")

    # The report names the gcell below or left of the overflowing edge, so that edge is the one on its far side.
    print("\nreport's overflowing gcells on this map, edge to the next gcell, demand / capacity:")
    if not marks:
        print("  none")
    for kind, (x0, y0, x1, y1), figures in marks:
        i = np.searchsorted(edges_x, (x0 + x1) / 2, side="right") - 1
        j = np.searchsorted(edges_y, (y0 + y1) / 2, side="right") - 1
        horizontal = kind.startswith("Horizontal")
        shape = demand[horizontal].shape
        if i >= shape[0] or j >= shape[1]:
            print(f"  ({x0 / units:.2f}, {y0 / units:.2f}) {kind}: no edge beyond this gcell")
            continue
        line = (f"  ({x0 / units:.2f}, {y0 / units:.2f}) {kind}: "
                f"{demand[horizontal][i, j]:.0f} / {capacity[horizontal][i, j]:.0f}")
        if figures:
            line += f", router {figures[0]} / {figures[1]}"
        print(line)

    i, j = np.unravel_index(order[0], ratio.shape)
    peak = (f"peak {ratio[i, j]:.0%} at ({edges_x[i] / units:.1f}, {edges_y[j] / units:.1f}) um, "
            f"{np.count_nonzero(shown > 1.0) / shown.size:.2%} of gcells above 100%, "
            f"demand: guides crossing each edge, a gcell at its worst edge")
    picture(args.output, ratio, edges_x, edges_y, design, [(kind, box) for kind, box, _ in marks], peak)
    print(f"\nwrote {args.output}: colour scale 0 to {SCALE_TOP:.0%} of capacity, red from 100%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
