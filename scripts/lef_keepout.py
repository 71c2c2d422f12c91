#!/usr/bin/env python3
"""Opens the block's keep-out in its abstract LEF: the layers that the layout keeps free there lose their cover."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the keep-out's routing blockages")
    parser.add_argument("lef", help="abstract LEF, edited in place")
    args = parser.parse_args()

    layout = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", layout, re.S)
    if not units or not section:
        sys.exit(f"{args.def_file}: no UNITS or BLOCKAGES section")
    scale = int(units.group(1))
    holes = {}
    for match in re.finditer(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        holes[match.group(1)] = [int(v) / scale for v in match.groups()[1:]]
    if not holes:
        sys.exit(f"{args.def_file}: no routing blockage, so no keep-out to open")

    text = open(args.lef).read()
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs:
        sys.exit(f"{args.lef}: no OBS section")
    lines = obs.group(1).split("\n")
    out = []
    layer = None
    opened = set()
    for line in lines:
        named = re.match(r"\s*LAYER (\w+) ;", line)
        if named:
            layer = named.group(1)
            out.append(line)
            continue
        rect = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect and layer in holes:
            x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
            hx0, hy0, hx1, hy1 = holes[layer]
            if x0 <= hx0 and y0 <= hy0 and x1 >= hx1 and y1 >= hy1:
                indent = rect.group(1)
                pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
                for a, b, c, d in pieces:
                    if c > a and d > b:
                        out.append(f"{indent}RECT  {a:g} {b:g} {c:g} {d:g} ;")
                opened.add(layer)
                continue
        out.append(line)
    missing = sorted(set(holes) - opened)
    if missing:
        sys.exit(f"{args.lef}: no cover on {' '.join(missing)} holds the keep-out")
    text = text[:obs.start(1)] + "\n".join(out) + text[obs.end(1):]
    open(args.lef, "w").write(text)
    hole = holes[sorted(holes)[0]]
    print(f"{args.lef}: keep-out ({hole[0]:g}, {hole[1]:g}) to ({hole[2]:g}, {hole[3]:g}) opened on {' '.join(sorted(opened))}")


if __name__ == "__main__":
    main()
