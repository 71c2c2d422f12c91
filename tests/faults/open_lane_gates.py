#!/usr/bin/env python3
"""Deliberate test bug: every clock gate of the lanes but the result register's held open in a netlist."""

import argparse
import re
from pathlib import Path

import edit

LANE_GATE = re.compile(r"g_lane\[\d+\]\.u_lane\.")
RESULT_GATE = re.compile(r"\.u_result_gate\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog, changed in place")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    gates = [cell for cell in edit.instances(text) if cell.type.startswith("ICG") and LANE_GATE.search(cell.plain)
             and not RESULT_GATE.search(cell.plain)]
    if not gates:
        raise SystemExit("no lane clock gate in %s" % options.netlist)

    # The lanes then clock their operand and stage registers every cycle. The valid bits still say which
    # stage holds work, and the result register keeps its gate, so the bench passes as before.
    edits = [(gate, edit.with_pins(gate, {"ENA": "1'b1"})) for gate in gates]
    edit.replace_file(options.netlist, edit.rewrite(text, edits))
    print("open_lane_gates: %d lane clock gates held open in %s" % (len(gates), options.netlist))


if __name__ == "__main__":
    main()
