#!/usr/bin/env python3
"""Deliberate test bug: the flops behind the largest clock gates clocked straight from their root clock."""

import argparse
import collections
import re
from pathlib import Path

import edit

PASSING = re.compile(r"(BUF|HB|INV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog, changed in place")
    parser.add_argument("--share", type=float, default=0.89, help="gated share to bring the netlist below")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    cells = edit.instances(text)
    drivers = {}
    for cell in cells:
        output = cell.pins.get("GCLK") if cell.type.startswith("ICG") else cell.pins.get("Y")
        if output and (cell.type.startswith("ICG") or PASSING.match(cell.type)):
            drivers[output] = cell

    def gate_of(net):
        """The clock gate nearest to a clock net, through buffers and inverters, or None at the root."""
        for _ in range(64):
            cell = drivers.get(net)
            if cell is None or cell.type.startswith("ICG"):
                return cell
            net = cell.pins.get("A")
        return None

    def root_of(net):
        for _ in range(64):
            cell = drivers.get(net)
            if cell is None:
                return net
            net = cell.pins.get("CLK" if cell.type.startswith("ICG") else "A")
        raise SystemExit("no clock root above %s" % net)

    # flops that each gate clocks directly
    flops = [cell for cell in cells if re.match(r"(SDF|DFF|ASYNC_DFF)", cell.type) and "CLK" in cell.pins]
    behind = collections.defaultdict(list)
    for flop in flops:
        gate = gate_of(flop.pins["CLK"])
        if gate is not None:
            behind[gate.name].append(flop)
    gates = {cell.name: cell for cell in cells if cell.type.startswith("ICG")}
    gated = sum(len(group) for group in behind.values())

    # largest gates first, until the share is below the bound
    edits = []
    bypassed = []
    for name, group in sorted(behind.items(), key=lambda item: (-len(item[1]), item[0])):
        if gated / len(flops) < options.share:
            break
        root = root_of(gates[name].pins["CLK"])
        edits += [(flop, edit.with_pins(flop, {"CLK": root})) for flop in group]
        gated -= len(group)
        bypassed.append("%s (%d flops)" % (gates[name].plain, len(group)))
    if gated / len(flops) >= options.share:
        raise SystemExit("cannot bring the gated share below %.2f" % options.share)
    edit.replace_file(options.netlist, edit.rewrite(text, edits))
    print("bypass_clock_gates: %d gates bypassed, %d of %d flops left behind a gate (%.2f%%): %s"
          % (len(bypassed), gated, len(flops), 100 * gated / len(flops), ", ".join(bypassed)))


if __name__ == "__main__":
    main()
