#!/usr/bin/env python3
"""Hand-off shift constraints for timers that read the kit's clock gate as it is."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import liberty
import netlist
import project

TOP = project.load().top
SOURCE_NAME = "%s_shift.sdc" % TOP
OUTPUT_NAME = "%s_shift_pins.sdc" % TOP
ENABLE = "scan_en"
SCAN_INPUTS = "scan_in"

HOLD = re.compile(r"^set_case_analysis\s+(1|one|0|zero)\s+\[get_ports\s+\{?%s\}?\]\s*$" % ENABLE, re.M)
INPUT_DELAY = re.compile(r"^set_input_delay\s.*-clock\s+\[get_clocks\s+\{?([^\]\}]+)\}?\].*"
                         r"\[get_ports\s+\{(%s\[\d+\])\}\]\s*$" % SCAN_INPUTS, re.M)


class ShiftError(Exception):
    pass


def enable_loads(design, library):
    """Input pins that scan_en reaches through buffers and inverters, with the value it gives each."""
    loads = {}
    outputs = {}
    for cell in design.cells:
        for pin, nets in cell.pins.items():
            direction = library.direction(cell.type, pin)
            if direction is None:
                raise ShiftError("cell %s (%s) has no Liberty view" % (cell.path, cell.type))
            for net in nets:
                if direction == "input":
                    loads.setdefault(net, []).append((cell, pin))
                elif direction == "output":
                    outputs.setdefault(id(cell), []).append(net)
    if ENABLE not in design.ports:
        raise ShiftError("the netlist has no port %s" % ENABLE)
    port_nets = {net for _, nets in design.ports.values() for net in nets}

    reached = []
    pending = [(design.ports[ENABLE][1][0], 1)]
    seen = set()
    while pending:
        net, value = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_nets and net != design.ports[ENABLE][1][0]:
            raise ShiftError("%s reaches an output port directly" % ENABLE)
        for cell, pin in loads.get(net, []):
            kind = library.kind(cell.type)
            if kind in ("buffer", "inverter"):
                for output in outputs.get(id(cell), []):
                    pending.append((output, value ^ (kind == "inverter")))
            else:
                reached.append((cell, pin, kind, value))
    return reached


def scan_delays(text):
    """The input delay lines of the first scan input on each clock, for scan_en to copy."""
    first = {}
    for match in INPUT_DELAY.finditer(text):
        clock, port = match.group(1), match.group(2)
        first.setdefault(clock, port)
    lines = []
    for clock, port in first.items():
        for match in INPUT_DELAY.finditer(text):
            if match.group(1) == clock and match.group(2) == port:
                line = match.group(0).rstrip()
                lines.append(line.replace("[get_ports {%s}]" % port, "[get_ports {%s}]" % ENABLE))
    if not lines:
        raise ShiftError("the shift constraints give %s no input delay to copy" % SCAN_INPUTS)
    return lines


def pin_list(names):
    for name in names:
        if re.search(r"[\s{}\\]", name):
            raise ShiftError("pin %s cannot be written in a braced list" % name)
    return ["[get_pins {"] + ["  %s" % name for name in names] + ["}]"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="views folder with %s.v and %s" % (TOP, SOURCE_NAME))
    parser.add_argument("--netlist", help="final netlist (default VIEWS/%s.v)" % TOP)
    parser.add_argument("--sdc", help="shift constraints as written by the views step (default VIEWS/%s)" % SOURCE_NAME)
    parser.add_argument("--output", help="default VIEWS/%s" % OUTPUT_NAME)
    options = parser.parse_args()

    folder = Path(options.views)
    netlist_path = Path(options.netlist or folder / ("%s.v" % TOP))
    sdc_path = Path(options.sdc or folder / SOURCE_NAME)
    output = Path(options.output or folder / OUTPUT_NAME)
    try:
        for path in (netlist_path, sdc_path):
            if not path.is_file():
                raise ShiftError("missing input %s" % path)
        text = sdc_path.read_text()
        holds = HOLD.findall(text)
        if len(holds) != 1:
            raise ShiftError("%s holds %s by case analysis %d times, not once" % (sdc_path, ENABLE, len(holds)))
        if holds[0] not in ("1", "one"):
            raise ShiftError("%s holds %s low, which is not the shift mode" % (sdc_path, ENABLE))
        delays = scan_delays(text)

        library = liberty.Library(liberty.kit_files())
        design = netlist.read_verilog([netlist_path], TOP)
        reached = enable_loads(design, library)
    except (ShiftError, OSError, ValueError, netlist.NetlistError) as error:
        print("shift_sdc: FAIL: %s" % error)
        return 1

    gates = sorted("%s/%s" % (cell.path, pin) for cell, pin, kind, _ in reached if kind == "icg")
    held = {}
    for cell, pin, kind, value in reached:
        if kind != "icg":
            held.setdefault(value, []).append("%s/%s" % (cell.path, pin))
    counts = Counter(kind for _, _, kind, _ in reached)
    if not gates or not held:
        print("shift_sdc: FAIL: %s reaches %s, expected clock gates and scan flops"
              % (ENABLE, dict(counts) or "nothing"))
        return 1

    block = [
        "# Shift: scan_en high holds every scan flop on its scan input and opens every clock gate.",
        "# It is held at the pins that it reaches, except the clock gates' test pins. A constant 1 on a gate's SE",
        "# makes the condition (ENA + !ENA * SE) of the kit gate's falling-only CLK to GCLK arc true, and the timer",
        "# then drops the gate's default arc, the only one that passes a rising edge, so the flops behind the gate",
        "# would go unclocked. Left free, the gates pass both edges as they do when open.",
        "# %d scan flop and %d other pins held, %d clock gate pins free."
        % (counts["flop"], sum(count for kind, count in counts.items() if kind not in ("flop", "icg")), len(gates)),
    ]
    for value in sorted(held, reverse=True):
        lines = pin_list(sorted(held[value]))
        block += ["set_case_analysis %d %s" % (value, lines[0])] + lines[1:]
    block += [
        "# The gates' test pins then take scan_en's transitions, within the budget of the scan ports.",
    ] + delays

    body = HOLD.sub(lambda match: "\n".join(block), text, count=1)
    lines = body.split("\n")
    if lines and lines[0].startswith("# Generated by"):
        lines = lines[1:]
    lines.insert(0, "# Generated by scripts/shift_sdc.py from %s and %s. Do not edit."
                 % (sdc_path.name, netlist_path.name))
    output.write_text("\n".join(lines))
    print("shift_sdc: wrote %s: %s held at %d pins, %d clock gate test pins left free"
          % (output, ENABLE, sum(len(pins) for pins in held.values()), len(gates)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
