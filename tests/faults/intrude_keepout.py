#!/usr/bin/env python3
"""Deliberate test bug: a standard cell or a signal wire put into the keep-out of a DEF."""

import argparse
import re
from pathlib import Path

import edit

HARD_BLOCKAGE = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", re.M)
PLACED_CELL = re.compile(r"^(\s*- (\S+) (\w+_ASAP7_75t_\w+) \+ (?:SOURCE \w+ \+ )?PLACED \( )(-?\d+) (-?\d+)( \) \w+)",
                         re.M)
SITE = 54
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["cell", "wire"],
                        help="cell: a placed cell moved there; wire: an M3 segment across it on a routed net")
    parser.add_argument("layout", help="DEF, changed in place")
    options = parser.parse_args()

    text = Path(options.layout).read_text()
    found = HARD_BLOCKAGE.search(text[text.index("\nBLOCKAGES "):])
    if not found:
        raise SystemExit("no hard placement blockage in %s" % options.layout)
    left, bottom, right, top = map(int, found.groups())
    middle_x = (left + right) // 2 // SITE * SITE
    middle_y = (bottom + top) // 2

    if options.what == "cell":
        rows = sorted({int(m.group(2)) for m in ROW.finditer(text)})
        row_y = max(y for y in rows if y <= middle_y) if any(y <= middle_y for y in rows) else rows[0]
        start = text.index("\nCOMPONENTS ")
        cell = next((m for m in PLACED_CELL.finditer(text, start) if not PHYSICAL.match(m.group(3))), None)
        if cell is None:
            raise SystemExit("no placed standard cell in %s" % options.layout)
        moved = "%s%d %d%s" % (cell.group(1), middle_x, row_y, cell.group(6))
        text = text[:cell.start()] + moved + text[cell.end():]
        print("intrude_keepout: %s (%s) moved to (%d, %d) in %s"
              % (cell.group(2), cell.group(3), middle_x, row_y, options.layout))
    else:
        routed = text.find("+ ROUTED ", text.index("\nNETS "))
        if routed < 0:
            raise SystemExit("no routed net in %s" % options.layout)
        name = text[text.rindex("\n    - ", 0, routed):].split()[1]
        routed += len("+ ROUTED ")
        segment = "M3 ( %d %d ) ( * %d ) NEW " % (middle_x, bottom - 1000, top + 1000)
        text = text[:routed] + segment + text[routed:]
        print("intrude_keepout: net %s given an M3 wire from y = %d to %d at x = %d in %s"
              % (name, bottom - 1000, top + 1000, middle_x, options.layout))
    edit.replace_file(options.layout, text)


if __name__ == "__main__":
    main()
