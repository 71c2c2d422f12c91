#!/usr/bin/env python3
"""Places the spare clusters of release 1.4 in the fill of release 1.3's final layout."""

import argparse
import bisect
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import LEFS, read_lefs, read_settings

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
BUCKET = 10.0


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        name, site, x, y, orient, count, step = match.groups()
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "sites": int(count), "step": int(step)})
    body = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+\s*)?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             body, re.M):
        name, master, status, x, y, orient = match.groups()
        components.append({"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient})
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if count != len(components):
        sys.exit(f"spare_plan: {path}: read {len(components)} of {count} components")
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;$(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else ""):
        blockages.append(tuple(map(int, match.groups())))
    return units, rows, components, blockages


def read_m2(text, tech_lef):
    """M2 shapes of the signal wiring, and the M2 tracks, in database units."""
    pads = {}
    for match in re.finditer(r"^VIA (\w+).*?^END \1", Path(tech_lef).read_text(), re.M | re.S):
        rect = re.search(r"LAYER M2 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", match.group(0))
        if rect:
            pads[match.group(1)] = [round(float(v) * 1000) for v in rect.groups()]
    for match in re.finditer(r"^\s*- (\S+) .*?\+ RECT M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        pads[match.group(1)] = [int(v) for v in match.groups()[1:]]
    tracks = []
    for match in re.finditer(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
        start, count, step = map(int, match.groups())
        tracks += [start + k * step for k in range(count)]
    body = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S).group(1)
    boxes = []
    half = 9
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^\n]*)", body):
        layer, rest = match.groups()
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)", rest)
        via = re.search(r"\) (\w+)\s*;?\s*$", rest)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        x, y = int(points[0][0]), int(points[0][1])
        if via and via.group(1) in pads:
            x0, y0, x1, y1 = pads[via.group(1)]
            boxes.append((x + x0, y + y0, x + x1, y + y1))
        if layer != "M2":
            continue
        if rect:
            x0, y0, x1, y1 = map(int, rect.groups())
            boxes.append((x + x0, y + y0, x + x1, y + y1))
        elif len(points) == 2:
            u = x if points[1][0] == "*" else int(points[1][0])
            v = y if points[1][1] == "*" else int(points[1][1])
            start = half if not points[0][2] else int(points[0][2])
            end = half if not points[1][2] else int(points[1][2])
            if v == y:
                low, high = sorted((x, u))
                boxes.append((low - (start if x <= u else end), y - half, high + (end if x <= u else start), y + half))
            else:
                low, high = sorted((y, v))
                boxes.append((x - half, low - half, x + half, high + half))
    return sorted(set(tracks)), boxes


class Tracks:
    """Per M2 track, the stretches where a via pad would stand too close to a wire."""

    # Side spacing across tracks, where the corner and line-end rules bind on the next track too, so it counts
    # as taken there as well; along a track the line-end rule asks for 31 nm, taken as 36.
    spacing = 18
    line_end = 36
    pad = 14

    def __init__(self, tracks, boxes):
        self.tracks = tracks
        self.used = defaultdict(list)
        for x0, y0, x1, y1 in boxes:
            first = bisect.bisect_left(tracks, y0 - 9 - self.spacing)
            last = bisect.bisect_right(tracks, y1 + 9 + self.spacing)
            for track in tracks[first:last]:
                self.used[track].append((x0 - self.line_end, x1 + self.line_end))
        for track in self.used:
            self.used[track].sort()

    def free(self, track, x):
        stretches = self.used.get(track, ())
        low, high = x - self.pad, x + self.pad
        index = bisect.bisect_left(stretches, (high, high))
        return not any(a < high and low < b for a, b in stretches[max(0, index - 40):index])

    def clear(self, rects):
        """No wire or via of the layout within spacing of these M2 rectangles of a new cell."""
        for x0, y0, x1, y1 in rects:
            track = (y0 + y1) // 2
            stretches = self.used.get(track, ())
            index = bisect.bisect_left(stretches, (x1, x1))
            if any(a < x1 and x0 < b for a, b in stretches[max(0, index - 40):index]):
                return False
        return True

    def reachable(self, rects):
        """Vias can land on the pin from free stretches of M2 at two places at least."""
        places = set()
        for x0, y0, x1, y1 in rects:
            first = bisect.bisect_left(self.tracks, y0)
            last = bisect.bisect_right(self.tracks, y1)
            for track in self.tracks[first:last]:
                for x in range(x0 + 9, max(x0 + 10, x1 - 8), 9):
                    if self.free(track, x):
                        places.add((track, x // 36))
        return len(places) >= 2


def read_m2_shapes(paths, masters):
    """Every M2 rectangle of each master, pins and obstructions, in database units from the cell's origin."""
    shapes = {}
    for path in paths:
        text = Path(path).read_text()
        for master in masters:
            match = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S)
            if not match:
                continue
            rects = []
            for block in re.finditer(r"LAYER M2 ;(.*?)(?=LAYER|END)", match.group(1), re.S):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(1)):
                    rects.append(tuple(round(float(v) * 1000) for v in rect))
            shapes[master] = rects
    missing = set(masters) - set(shapes)
    if missing:
        sys.exit(f"spare_plan: no LEF macro for {' '.join(sorted(missing))}")
    return shapes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Buckets:
    """Spare origins by kind, bucketed so that a cell looks only at nearby buckets."""

    def __init__(self):
        self.by_kind = defaultdict(lambda: defaultdict(list))

    def add(self, kind, point):
        self.by_kind[kind][(int(point[0] // BUCKET), int(point[1] // BUCKET))].append(point)

    def nearest(self, kind, point, reach):
        best = None
        span = int(reach // BUCKET) + 1
        column, row = int(point[0] // BUCKET), int(point[1] // BUCKET)
        buckets = self.by_kind[kind]
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for spare in buckets.get((i, j), ()):
                    distance = manhattan(point, spare)
                    if best is None or distance < best[0]:
                        best = (distance, spare)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of release 1.3")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True, help="placement of every spare and tie cell")
    parser.add_argument("--report", required=True)
    parser.add_argument("--count-only", action="store_true", help="print the cluster count and stop")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    prefix = settings["spare_prefix"]
    flavour = settings["spare_flavour"]
    reach = float(settings["spare_reach"])
    mix = settings["spare_mix"].split()
    kinds = list(zip(mix[0::2], mix[1::2])) + [tuple(settings["spare_tie"].split())]
    row_pitch = float(settings["spare_row_pitch"])
    column_pitch = float(settings["spare_column_pitch"])
    origin = [float(v) for v in settings["spare_grid_origin"].split()]
    window = float(settings["spare_window"])
    planned = int(settings["spare_clusters"])

    cells = read_lefs([f"{args.platform}/lef/{name}" for name in LEFS])
    units, rows, components, blockages = read_layout(args.def_file)
    tracks = Tracks(*read_m2(Path(args.def_file).read_text(), f"{args.platform}/lef/{LEFS[0]}"))
    site = rows[0]["step"]

    # each row's sites: free where fill stands, taken under any other cell
    row_at = {}
    for row in rows:
        row_at.setdefault(row["y"], []).append(row)
    taken = defaultdict(list)
    fill = defaultdict(list)
    logic = []
    for component in components:
        cell = cells[component["master"]]
        width = round(cell["width"] * units)
        height = round(cell["height"] * units)
        if component["y"] in row_at and height <= rows[0]["step"] * 10:
            span = (component["x"], component["x"] + width)
            (fill if FILL.match(component["master"]) else taken)[component["y"]].append(span)
        if not PHYSICAL.match(component["master"]) and cell["class"].startswith("CORE"):
            logic.append((component["x"] / units, component["y"] / units, component["name"]))
    macros = []
    for component in components:
        cell = cells[component["master"]]
        if not cell["class"].startswith("CORE"):
            width, height = round(cell["width"] * units), round(cell["height"] * units)
            macros.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    row_height = round(cells[kinds[0][1] + f"_ASAP7_75t_{flavour}"]["height"] * units)

    # free runs: fill with a site of clearance to every other cell, outside placement blockages
    runs = defaultdict(list)
    for y, spans in fill.items():
        spans.sort()
        merged = []
        for start, end in spans:
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        for start, end in merged:
            low, high = start + site, end - site
            for bx0, by0, bx1, by1 in blockages:
                if by0 < y + row_height and y < by1 and bx0 < high and low < bx1:
                    low = high
            if high - low >= site:
                runs[y].append([low, high])

    # cluster centres: offset rows over the die, kept where they reach a logic cell
    die_x = max(r["x"] + r["sites"] * r["step"] for r in rows) / units
    die_y = max(r["y"] for r in rows) / units + row_height / units
    centres = []
    j = 0
    while origin[1] + j * row_pitch <= die_y + row_pitch:
        y = origin[1] + j * row_pitch
        shift = column_pitch / 2 if j % 2 else 0.0
        i = -1
        while origin[0] + shift + i * column_pitch <= die_x + column_pitch:
            x = origin[0] + shift + i * column_pitch
            i += 1
            if 0 <= x <= die_x and 0 <= y <= die_y:
                centres.append((x, y))
        j += 1
    logic_buckets = Buckets()
    for x, y, name in logic:
        logic_buckets.add("logic", (x, y))
    centres = [c for c in centres if logic_buckets.nearest("logic", c, reach)
               and logic_buckets.nearest("logic", c, reach)[0] <= reach]

    order = sorted(kinds, key=lambda kind: -cells[f"{kind[1]}_ASAP7_75t_{flavour}"]["width"])

    masters = [f"{master}_ASAP7_75t_{flavour}" for kind, master in kinds]
    m2_shapes = read_m2_shapes([f"{args.platform}/lef/{name}" for name in LEFS], masters)
    pin_rects = {}
    for name in masters:
        pin_rects[name] = [[tuple(round(v * units) for v in rect) for rect in pin["rects"]]
                           for pin in cells[name]["pins"].values() if pin["use"] == "SIGNAL"]

    def place(rects, x, y, orient):
        """Rectangles of a cell at (x, y) in a row of orientation N or FS."""
        if orient == "FS":
            return [(x + x0, y + row_height - y1, x + x1, y + row_height - y0) for x0, y0, x1, y1 in rects]
        return [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in rects]

    def place_cluster(centre):
        """Each cell of the mix goes to the free sites nearest the centre, widest cell first, where its own M2
        shapes (the flop's and the XOR gates') keep clear of the layout's wires and every pin can take a via
        to M2."""
        placed = []
        target = (round(centre[0] * units), round(centre[1] * units))
        near_rows = [y for y in runs if abs(y - target[1]) <= window * units]
        for kind, master in order:
            name = f"{master}_ASAP7_75t_{flavour}"
            width = round(cells[name]["width"] * units)
            queue = []
            for y in near_rows:
                for run in runs[y]:
                    low, high = run
                    if high - low < width:
                        continue
                    x = min(max(target[0], low), high - width)
                    x = low + (x - low) // site * site
                    for step in (-site, site):
                        heapq.heappush(queue, (abs(y - target[1]) + abs(x - target[0]), y, x, step, low, high))
                        x += step if low <= x + step <= high - width else 0
            best = None
            tried = set()
            while queue:
                distance, y, x, step, low, high = heapq.heappop(queue)
                if (y, x) in tried:
                    continue
                tried.add((y, x))
                orient = next(r["orient"] for r in row_at[y] if r["x"] <= x < r["x"] + r["sites"] * r["step"])
                if tracks.clear(place(m2_shapes[name], x, y, orient)) \
                        and all(tracks.reachable(place(pin, x, y, orient)) for pin in pin_rects[name]):
                    best = (distance, y, x, orient, low, high)
                    break
                if low <= x + step <= high - width:
                    heapq.heappush(queue, (abs(y - target[1]) + abs(x + step - target[0]), y, x + step, step, low, high))
            if best is None:
                sys.exit(f"spare_plan: no free sites for {kind} within {window} um of {centre}")
            distance, y, x, orient, low, high = best
            # the cell takes its sites and one site of clearance on each side
            row_runs = runs[y]
            run = next(r for r in row_runs if r[0] == low and r[1] == high)
            row_runs.remove(run)
            if x - site - low >= site:
                row_runs.append([low, x - site])
            if high - (x + width + site) >= site:
                row_runs.append([x + width + site, high])
            placed.append((kind, name, x, y, orient, distance / units))
        return placed

    # clusters on the grid, then one more wherever a logic cell is still out of reach of some kind
    clusters = [(centre, place_cluster(centre)) for centre in centres]
    spares = Buckets()
    for centre, placed in clusters:
        for kind, master, x, y, orient, distance in placed:
            spares.add(kind, (x / units, y / units))
    missing = []
    for x, y, name in logic:
        for kind, master in kinds:
            found = spares.nearest(kind, (x, y), reach)
            if found is None or found[0] > reach:
                missing.append(((x, y), kind))
    added = 0
    while missing:
        # the missing cell whose surroundings hold the most other missing cells
        cells_missing = sorted({cell for cell, kind in missing})
        point = max(cells_missing, key=lambda cell: sum(manhattan(cell, other) <= reach / 2 for other in cells_missing))
        placed = place_cluster(point)
        clusters.append((point, placed))
        added += 1
        new = {kind: (x / units, y / units) for kind, master, x, y, orient, distance in placed}
        for kind, spare in new.items():
            spares.add(kind, spare)
        missing = [(cell, kind) for cell, kind in missing if manhattan(cell, new[kind]) > reach]
        if added > 200:
            sys.exit("spare_plan: reach not met after 200 added clusters")

    if args.count_only:
        print(f"{len(centres)} grid clusters, {added} added, {len(clusters)} in all")
        return

    # names by position, bottom row first
    clusters.sort(key=lambda item: (round(item[0][1], 3), round(item[0][0], 3)))
    digits = max(2, len(str(len(clusters))))
    lines = []
    worst_by_kind = {}
    displacement = 0.0
    for index, (centre, placed) in enumerate(clusters):
        label = f"{prefix}c{index:0{digits}d}"
        for kind, master, x, y, orient, distance in placed:
            lines.append(f"{label}_{kind} {master} {x} {y} {orient}")
            displacement = max(displacement, distance)
    for kind, master in kinds:
        worst_by_kind[kind] = max((spares.nearest(kind, (x, y), reach + BUCKET)[0], name) for x, y, name in logic)

    Path(args.output).write_text(f"# spare cells: name master x y orient (database units), from {args.def_file}\n"
                                 + "\n".join(lines) + "\n")
    report = [
        f"grid: rows {row_pitch} um apart, columns {column_pitch} um apart, alternate rows offset by half a column,"
        f" origin {origin[0]} {origin[1]}",
        f"clusters: {len(centres)} on the grid, {added} added where a logic cell was out of reach, {len(clusters)} in all"
        f" (planned {planned})",
        f"cells: {len(lines)} ({len(kinds)} a cluster) beside {len(logic)} logic cells",
        f"largest distance of a spare from its cluster centre: {displacement:.2f} um",
        "worst reach by kind (um, logic cell):",
    ]
    report += [f"  {kind:10s} {distance:6.2f}  {name}" for kind, (distance, name) in worst_by_kind.items()]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if len(clusters) != planned:
        sys.exit(f"spare_plan: FAIL: {len(clusters)} clusters against {planned} planned")
    if max(distance for distance, name in worst_by_kind.values()) > reach:
        sys.exit("spare_plan: FAIL: reach")


if __name__ == "__main__":
    main()
