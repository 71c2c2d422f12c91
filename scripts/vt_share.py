#!/usr/bin/env python3
"""Share of standard cells that are SLVT, from a gate-level netlist or a DEF."""

import argparse
import collections
import re
import sys

import netlist

TARGET = 0.28
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = (
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^DECAP")),
)
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def cell_types(path, top):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return [cell for _, cell in netlist.read_def_components(path)]
    return [cell.type for cell in netlist.read_verilog([path], top).cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    options = parser.parse_args()

    try:
        types = cell_types(options.design, options.top)
    except (OSError, netlist.NetlistError) as error:
        print("vt_share: FAIL: %s" % error)
        return 1

    # sort the instances
    by_vt = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    for cell_type in types:
        match = KIT_CELL.match(cell_type)
        if not match:
            others[cell_type] += 1
            continue
        base, vt = match.groups()
        kind = next((name for name, pattern in PHYSICAL if pattern.match(base)), None)
        if kind:
            physical[kind] += 1
        else:
            by_vt[vt] += 1

    total = sum(by_vt.values())
    for kind in ("fill", "tap", "decap"):
        print("vt_share: %s cells left out: %d" % (kind, physical[kind]))
    for cell_type, count in sorted(others.items()):
        print("vt_share: not a standard cell, left out: %s x %d" % (cell_type, count))
    if total == 0:
        print("vt_share: FAIL: no standard cell found in %s" % options.design)
        return 1
    for vt in ("L", "R", "SL", "SRAM"):
        print("vt_share: %-4s %7d cells  %6.2f%%" % (VT_NAMES[vt], by_vt[vt], 100 * by_vt[vt] / total))
    share = by_vt["SL"] / total
    verdict = "PASS" if share <= TARGET else "FAIL"
    print("vt_share: %s: %.2f%% of %d standard cells are SLVT (target at most %.0f%%)"
          % (verdict, 100 * share, total, 100 * TARGET))
    if verdict == "FAIL":
        print("vt_share: the SLVT share misses its target")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
