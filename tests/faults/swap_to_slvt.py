#!/usr/bin/env python3
"""Deliberate test bug: standard cells of a DEF swapped to their SLVT versions until the share passes a bound."""

import argparse
import re
from pathlib import Path

import edit

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\w+?)_ASAP7_75t_(L|R|SL|SRAM)(\s)", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF, changed in place")
    parser.add_argument("--share", type=float, default=0.29, help="SLVT share to reach")
    options = parser.parse_args()

    text = Path(options.layout).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = text[start:end]
    logic = [m for m in COMPONENT.finditer(section) if not PHYSICAL.match(m.group(2))]
    slvt = sum(1 for m in logic if m.group(3) == "SL")
    wanted = int(options.share * len(logic)) + 1 - slvt
    if wanted <= 0:
        raise SystemExit("the layout is already %.2f%% SLVT" % (100 * slvt / len(logic)))

    # cells in file order, so whole groups of the netlist go over as a timing fix would take them
    chosen = [m.start() for m in logic if m.group(3) in ("L", "R")][:wanted]
    if len(chosen) < wanted:
        raise SystemExit("too few cells to swap")
    chosen = set(chosen)
    section = COMPONENT.sub(lambda m: m.group(1) + m.group(2) + "_ASAP7_75t_SL" + m.group(4)
                            if m.start() in chosen else m.group(0), section)
    edit.replace_file(options.layout, text[:start] + section + text[end:])
    print("swap_to_slvt: %d cells swapped, %d of %d standard cells SLVT in %s"
          % (len(chosen), slvt + len(chosen), len(logic), options.layout))


if __name__ == "__main__":
    main()
