#!/usr/bin/env python3
"""Deliberate test bug: one scan flop of a stitched netlist cut from its chain or held out of shift."""

import argparse
from pathlib import Path

import edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("how", choices=["cut", "enable"],
                        help="cut: the flop's scan input tied low; enable: its scan enable tied low")
    parser.add_argument("netlist", help="flat scan-stitched Verilog, changed in place")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    flops = [cell for cell in edit.instances(text) if cell.type.startswith("SDF") and "SI" in cell.pins
             and not cell.pins["SI"].startswith("1'b")]
    if not flops:
        raise SystemExit("no stitched scan flop in %s" % options.netlist)

    # a flop from the middle of the file, away from the port buffers at either end
    flop = flops[len(flops) // 2]
    pin = "SI" if options.how == "cut" else "SE"
    edit.replace_file(options.netlist, edit.rewrite(text, [(flop, edit.with_pins(flop, {pin: "1'b0"}))]))
    print("break_scan: %s of %s (%s) tied low in %s" % (pin, flop.plain, flop.type, options.netlist))


if __name__ == "__main__":
    main()
