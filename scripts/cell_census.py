#!/usr/bin/env python3
"""Standard cells of a layout by kind and threshold flavour, with their area, from its DEF and the kit's LEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import LEFS, read_def, read_lefs

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# kind by instance name first, then by master
BY_NAME = [
    ("clock tree", re.compile(r"^(clkbuf|clkinv|clkload)")),
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input\d+|output\d+|port_buffer_)")),
    ("scan enable tree", re.compile(r"^scan_enable_buffer_")),
]
BY_MASTER = [
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("clock gate", re.compile(r"^ICG")),
    ("flop", re.compile(r"^(SDF|DFF)")),
]
KINDS = ["flop", "clock gate", "clock tree", "logic", "hold buffer", "port buffer", "scan enable tree", "tap",
         "fill and decap"]


def kind_of(name, master):
    plain = name.replace("\\", "")
    for kind, pattern in BY_NAME:
        if pattern.match(plain):
            return kind
    for kind, pattern in BY_MASTER:
        if pattern.match(master):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for LEF")
    options = parser.parse_args()

    lefs = [Path(options.platform) / "lef" / name for name in LEFS]
    missing = [str(path) for path in [Path(options.layout), *lefs] if not path.is_file()]
    if missing:
        print("cell_census: FAIL: missing " + ", ".join(missing))
        return 1
    cells = read_lefs(lefs)
    design = read_def(options.layout)

    counts = Counter()
    areas = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        match = re.match(r"(\w+?)_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            continue
        if master not in cells:
            print(f"cell_census: FAIL: LEF has no size for {master}")
            return 1
        key = (kind_of(name, match.group(1)), FLAVOURS[match.group(2)])
        counts[key] += 1
        areas[key] += cells[master]["width"] * cells[master]["height"]

    print(f"Standard cells of {options.layout} by kind and flavour: count (area in um2)")
    print(f"{'kind':18s}" + "".join(f"{flavour:>20s}" for flavour in FLAVOURS.values()) + f"{'all':>20s}")
    for kind in KINDS:
        row = [(counts[(kind, flavour)], areas[(kind, flavour)]) for flavour in FLAVOURS.values()]
        total = (sum(count for count, _ in row), sum(area for _, area in row))
        print(f"{kind:18s}" + "".join(f"{count:>9d} ({area:8.1f})" for count, area in row + [total]))
    logic = [kind for kind in KINDS if kind not in ("tap", "fill and decap")]
    totals = [(sum(counts[(k, f)] for k in logic), sum(areas[(k, f)] for k in logic)) for f in FLAVOURS.values()]
    every = (sum(c for c, _ in totals), sum(a for _, a in totals))
    print(f"{'without tap, fill':18s}" + "".join(f"{count:>9d} ({area:8.1f})" for count, area in totals + [every]))
    print("shares without tap and fill: " + ", ".join(
        f"{flavour} {100 * count / every[0]:.2f}%" for flavour, (count, _) in zip(FLAVOURS.values(), totals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
