#!/usr/bin/env python3
"""Share of each routing layer that wires inside one gcell take, from a routed DEF, per gcell."""

import argparse
import re
import sys
from collections import defaultdict

# preferred direction and track pitch (um) of the kit's routing layers
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um (the router's)")
    parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="only gcells inside this box, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    if not units or start < 0:
        sys.exit(f"{args.def_file}: no UNITS or NETS section")
    units = int(units.group(1))
    nets = text[start:text.index("\nEND NETS", start)]
    size = args.gcell * units

    local = {layer: defaultdict(float) for layer in LAYERS}
    segments = 0
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+(?:\d+\s+)?\( (-?\d+) (-?\d+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", nets):
        layer = match.group(1)
        if layer not in LAYERS:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        segments += 1
        direction = LAYERS[layer][0]
        along0, along1 = (x0, x1) if direction == "H" else (y0, y1)
        wrong_way = (x0 != x1) if direction == "V" else (y0 != y1)
        # a wire that stays in one gcell along the preferred direction, or runs the wrong way, is unseen by
        # the router's edge count
        if wrong_way or int(along0 // size) == int(along1 // size):
            cell = (int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))
            local[layer][cell] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if segments == 0:
        sys.exit(f"{args.def_file}: no routed segments read")

    print(f"{segments} routed segments on M2 to M7, gcells of {args.gcell} um")
    print("layer  gcells  mean   90%    99%   (share of the gcell's track length)")
    for layer, (direction, pitch) in LAYERS.items():
        capacity = (args.gcell / pitch) * args.gcell
        cells = local[layer]
        if args.region:
            x0, y0, x1, y1 = (v / args.gcell for v in args.region)
            cells = {c: v for c, v in cells.items() if x0 <= c[0] < x1 and y0 <= c[1] < y1}
        shares = sorted(v / capacity for v in cells.values())
        if not shares:
            print(f"{layer:5s}  {0:6d}  none")
            continue
        pick = lambda q: shares[min(len(shares) - 1, int(q * len(shares)))]
        print(f"{layer:5s}  {len(shares):6d}  {sum(shares) / len(shares):.3f}  {pick(0.90):.3f}  {pick(0.99):.3f}")


if __name__ == "__main__":
    main()
