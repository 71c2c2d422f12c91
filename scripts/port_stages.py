#!/usr/bin/env python3
"""Ports whose first stage inside the block is logic rather than a flop, from the final netlist."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

import integration_tables
import liberty
import netlist
import project
import scan_shift

TOP = project.load().top
MACRO_CELLS = ("fakeram_256x128", "fakeregfile_64x64")
SEQUENTIAL = ("flop", "latch", "icg", "macro")
MARKERS = (".. begin-first-stage", ".. end-first-stage")
AFTER = ".. end-port-timing"
TRANSITION = 20.0

HELD = re.compile(r"^set_case_analysis\s+(0|1|zero|one)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", re.M)


class StageError(Exception):
    pass


def held_ports(sdc_path):
    """Ports that the constraints hold by case analysis, with their values."""
    held = {}
    for value, names in HELD.findall(Path(sdc_path).read_text()):
        for name in names.strip("{}").split():
            held[name] = 1 if value in ("1", "one") else 0
    return held


def evaluate(function, values):
    """Value of a Liberty function where some pins may be unknown (None), or None if it depends on them."""
    unknown = sorted(pin for pin, value in values.items() if value is None and re.search(r"\b%s\b" % pin, function))
    if len(unknown) > 8:
        return None
    seen = set()
    for bits in itertools.product((0, 1), repeat=len(unknown)):
        seen.add(scan_shift.evaluate(function, dict(values, **dict(zip(unknown, bits)))))
        if len(seen) > 1:
            return None
    return seen.pop()


class Stages:
    """Constants, loads and drivers of a flat netlist, with the port bits named."""

    def __init__(self, design, library, held):
        self.design = design
        self.library = library
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell in design.cells:
            if cell.type not in library.cells and cell.type not in MACRO_CELLS:
                raise StageError("cell %s (%s) has no Liberty view" % (cell.path, cell.type))
            for pin, nets in cell.pins.items():
                direction = library.direction(cell.type, pin)
                for net in nets:
                    if direction == "input":
                        self.loads[net].append((cell, pin))
                    elif direction == "output":
                        self.drivers[net] = (cell, pin)
        self.bits = {}
        self.nets = {}
        for name, (direction, nets) in design.ports.items():
            for position, net in enumerate(nets):
                bit = name if len(nets) == 1 else "%s[%d]" % (name, len(nets) - 1 - position)
                self.bits[bit] = (direction, net)
                self.nets.setdefault(net, bit)
        unknown = [name for name in held if name not in self.bits]
        if unknown:
            raise StageError("the constraints hold ports that the netlist lacks: %s" % ", ".join(unknown[:8]))
        self.values = {}
        self.propagate(held)

    def kind(self, cell):
        if cell.type in MACRO_CELLS:
            return "macro"
        return self.library.kind(cell.type)

    def outputs(self, cell):
        return [(pin, nets[0]) for pin, nets in cell.pins.items()
                if nets and self.library.direction(cell.type, pin) == "output"]

    def propagate(self, held):
        """Constant nets from the held ports, tie cells and literal constants, through combinational cells."""
        pending = []
        for net, bit in self.design.constants.items():
            if bit in ("0", "1"):
                self.values[net] = int(bit)
                pending.append(net)
        for name, value in held.items():
            self.values[self.bits[name][1]] = value
            pending.append(self.bits[name][1])
        for cell in self.design.cells:
            if self.kind(cell) in ("logic", "buffer", "inverter") and not any(
                    self.library.direction(cell.type, pin) == "input" for pin in cell.pins):
                pending.extend(self.settle(cell))
        while pending:
            net = pending.pop()
            for cell, _ in self.loads.get(net, []):
                if self.kind(cell) in ("logic", "buffer", "inverter"):
                    pending.extend(self.settle(cell))

    def settle(self, cell):
        changed = []
        functions = self.library.cells[cell.type]["functions"]
        values = {pin: self.values.get(nets[0]) if nets else None for pin, nets in cell.pins.items()
                  if self.library.direction(cell.type, pin) == "input"}
        for pin, net in self.outputs(cell):
            if net in self.values or pin not in functions:
                continue
            value = evaluate(functions[pin], values)
            if value is not None:
                self.values[net] = value
                changed.append(net)
        return changed

    def passes(self, cell, pin):
        """Whether a change on an input pin can reach the cell's outputs with the constants applied."""
        functions = self.library.cells[cell.type]["functions"]
        values = {name: self.values.get(nets[0]) if nets else None for name, nets in cell.pins.items()
                  if self.library.direction(cell.type, name) == "input"}
        for output, net in self.outputs(cell):
            if net in self.values or output not in functions:
                continue
            low = evaluate(functions[output], dict(values, **{pin: 0}))
            high = evaluate(functions[output], dict(values, **{pin: 1}))
            if low is None or high is None or low != high:
                return True
        return False

    def reads(self, cell, pin):
        """Whether a scan flop takes the pin, given the constant on its SE pin."""
        if pin != "SI" or "SE" not in cell.pins:
            return True
        return self.values.get(cell.pins["SE"][0]) != 0

    def first_stage(self, net):
        """Loads that a port net reaches through buffers and inverters: sequential pins and logic gates."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.nets and current != net:
                found.append(("port", None, self.nets[current]))
            for cell, pin in self.loads.get(current, []):
                kind = self.kind(cell)
                if kind in ("buffer", "inverter"):
                    pending.extend(output for _, output in self.outputs(cell) if output not in self.values)
                elif kind == "flop" and pin in self.library.clock_pins(cell.type):
                    found.append(("clock", cell, pin))
                elif kind in SEQUENTIAL:
                    if self.reads(cell, pin):
                        found.append((kind, cell, pin))
                elif self.passes(cell, pin):
                    found.append(("logic", cell, pin))
        return found

    def cone(self, cells):
        """Sequential pins and ports that the outputs of the given gates reach, and the most gates on the way."""
        reached = set()
        depth = {}

        def levels(cell):
            key = id(cell)
            if key in depth:
                return depth[key]
            depth[key] = 0
            most = 0
            for _, net in self.outputs(cell):
                if net in self.values:
                    continue
                if net in self.nets:
                    reached.add(("port", self.nets[net], None))
                for load, pin in self.loads.get(net, []):
                    kind = self.kind(load)
                    if kind in SEQUENTIAL:
                        if self.reads(load, pin):
                            reached.add((kind, load.path, pin))
                    elif self.passes(load, pin):
                        most = max(most, levels(load))
            step = 0 if self.kind(cell) in ("buffer", "inverter") else 1
            depth[key] = most + step
            return depth[key]

        most = max(levels(cell) for cell in cells)
        return reached, most

    def driver_stage(self, net):
        """The cell that drives an output port net, through buffers and inverters."""
        for _ in range(256):
            if net in self.nets and self.bits[self.nets[net]][0] == "input":
                return "port", self.nets[net]
            found = self.drivers.get(net)
            if found is None:
                return "undriven", None
            cell, pin = found
            kind = self.kind(cell)
            if kind not in ("buffer", "inverter"):
                return kind, cell
            net = cell.pins[self.library.data_input(cell.type)][0]
        return "undriven", None


def group_of(path):
    """Register group of an instance: its path up to the register's name, with indices starred."""
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", path))


def describe(reached, behind):
    """What a cone feeds: flops by group, clock gates with the flops behind them, macros and ports."""
    flops = defaultdict(int)
    gates = []
    macros = set()
    ports = set()
    for kind, path, pin in reached:
        if kind == "flop":
            flops[group_of(path)] += 1
        elif kind == "icg":
            gates.append(path)
        elif kind == "macro":
            macros.add(path)
        elif kind == "port":
            ports.add(path)
    gated = sum(behind.get(path, 0) for path in gates)
    parts = []
    total = sum(flops.values())
    if total:
        largest = sorted(flops.items(), key=lambda item: (-item[1], item[0]))
        names = ", ".join("``%s`` %d" % item for item in largest[:3])
        parts.append("%d flops (%s%s)" % (total, names, ", others" if len(largest) > 3 else ""))
    if gates:
        parts.append("the enable of %d clock %s (%d flops behind)" % (len(gates), "gate" if len(gates) == 1 else
                                                                        "gates", gated))
    if macros:
        parts.append("%d SRAM %s" % (len(macros), "macro" if len(macros) == 1 else "macros"))
    if ports:
        parts.append("output %s" % ", ".join("``%s``" % name for name in sorted(ports)))
    return "; ".join(parts) or "nothing sequential"


def read_model(path):
    return integration_tables.TimingModel(path)


def arc_values(model, pin, kinds, point):
    found = []
    for kind in kinds:
        found.extend(value for _, value in model.values(pin, kind, point))
    return found


def bus_label(bits):
    return ", ".join("``%s``" % run for run in integration_tables.bus_runs(bits))


def tables(netlist_path, model_path, sdc_path, library):
    held = held_ports(sdc_path)
    design = netlist.read_verilog([netlist_path], TOP)
    stages = Stages(design, library, held)
    behind = flops_behind_gates(stages)
    model = read_model(model_path)
    clocks = [name for name in ("clk", "ring_clk") if name in stages.bits]
    point = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
             "input_net_transition": TRANSITION, "total_output_net_capacitance": 4.0}

    rows = defaultdict(list)
    direct = []
    unread = []
    for bit, (direction, net) in sorted(stages.bits.items()):
        if direction != "input" or bit in clocks or bit in held:
            continue
        found = stages.first_stage(net)
        logic = [cell for kind, cell, _ in found if kind == "logic"]
        if not found:
            unread.append(bit)
            continue
        if not logic and all(kind != "port" for kind, _, _ in found):
            direct.append(bit)
            continue
        reached, depth = stages.cone(logic) if logic else (set(), 0)
        for kind, cell, pin in found:
            if kind in SEQUENTIAL:
                reached.add((kind, cell.path, pin))
            elif kind == "port":
                reached.add((kind, pin, None))
        # the setup arc, else the worst arc that the model has for the pin
        delays = arc_values(model, bit, ["setup_rising"], point) or arc_values(
            model, bit, {arc["type"] for arc in model.pins[bit]["arcs"]}, point)
        if not delays:
            raise StageError("%s: input %s has no arc" % (model_path, bit))
        rows[(describe(reached, behind), depth)].append((bit, max(delays)))

    direct_setup = [value for bit in direct for value in arc_values(model, bit, ["setup_rising"], point)]

    input_rows = []
    for (feeds, depth), bits in sorted(rows.items(), key=lambda item: -max(value for _, value in item[1])):
        values = [value for _, value in bits]
        input_rows.append([bus_label([bit for bit, _ in bits]), str(depth),
                           integration_tables.span(min(values), max(values)), feeds])

    outputs = defaultdict(list)
    for bit, (direction, net) in sorted(stages.bits.items()):
        if direction != "output":
            continue
        kind, cell = stages.driver_stage(net)
        if kind == "flop":
            continue
        if kind == "port":
            source = "input ``%s`` through buffers" % cell
        elif cell is not None:
            sources = set()
            for pin, nets in cell.pins.items():
                if library.direction(cell.type, pin) == "input" and nets:
                    source, origin = stages.driver_stage(nets[0])
                    sources.add("``%s``" % origin if source == "port" else "a %s" % source)
            source = "``%s`` of %s" % (cell.type, " and ".join(sorted(sources)))
        else:
            source = kind
        if net in stages.values:
            source += ", held %s in ``func``" % ("high" if stages.values[net] else "low")
        values = arc_values(model, bit, ["rising_edge"], point)
        arc = integration_tables.span(min(values), max(values)) if values else "none"
        outputs[(source, arc)].append(bit)

    lines = integration_tables.list_table(
        "Inputs whose first stage is logic (``func``, ``scan_en`` low; SS model)",
        ["Inputs", "Gates to the first register (most)", "Setup SS (ps)", "Feeds"], input_rows, [22, 12, 12, 54])
    lines += ["The setup is the model's setup arc to ``clk`` at a clock and data transition of %s ps. The other "
              "%d input bits that are read in ``func`` enter a flop through buffers alone, with setup times of %s ps. "
              "The clocks, the inputs that ``func`` holds by case analysis (%s) and those without a load (%s) are "
              "left out." % (integration_tables.number(TRANSITION), len(direct),
                             integration_tables.span(min(direct_setup), max(direct_setup)) if direct_setup else "none",
                             bus_label(sorted(held)), bus_label(sorted(unread)) or "none"), ""]
    if outputs:
        lines += integration_tables.list_table(
            "Outputs that do not leave a flop (SS model)", ["Outputs", "Driven by", "Clock to output SS (ps)"],
            [[bus_label(bits), source, arc] for (source, arc), bits in sorted(outputs.items())], [20, 60, 20])
    else:
        lines += ["Every output leaves a flop through buffers alone.", ""]
    return lines


def flops_behind_gates(stages):
    """Number of flops clocked through each clock gate, buffers and inverters allowed on the way."""
    counts = {}
    for cell in stages.design.cells:
        if stages.kind(cell) != "icg":
            continue
        total = 0
        pending = [net for _, net in stages.outputs(cell)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in stages.loads.get(net, []):
                kind = stages.kind(load)
                if kind in ("buffer", "inverter"):
                    pending.extend(output for _, output in stages.outputs(load))
                elif kind == "flop" and pin in stages.library.clock_pins(load.type):
                    total += 1
        counts[cell.path] = total
    return counts


def splice(path, lines):
    """Put the section between its markers in a tables file, after the port timing on its first run."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    body = "\n".join([MARKERS[0], ""] + lines + [MARKERS[1]])
    if MARKERS[0] in text:
        start = text.index(MARKERS[0])
        end = text.index(MARKERS[1], start) + len(MARKERS[1])
        text = text[:start] + body + text[end:]
    elif AFTER in text:
        position = text.index(AFTER) + len(AFTER)
        text = text[:position] + "\n\n" + body + text[position:]
    else:
        raise StageError("%s has no section %s to follow" % (path, AFTER))
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="views folder with %s.v, %s_ss.lib and %s_func.sdc" % (TOP, TOP, TOP))
    parser.add_argument("--output", help="tables file whose first-stage section is replaced "
                                         "(default: print the section)")
    options = parser.parse_args()
    folder = Path(options.views)
    inputs = [folder / ("%s.v" % TOP), folder / ("%s_ss.lib" % TOP), folder / ("%s_func.sdc" % TOP)]
    try:
        for path in inputs:
            if not path.is_file():
                raise StageError("missing input %s" % path)
        lines = tables(*inputs, liberty.Library(liberty.kit_files()))
        if options.output:
            splice(options.output, lines)
            print("port_stages: wrote the first-stage tables into %s" % options.output)
        else:
            print("\n".join(lines))
    except (StageError, OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print("port_stages: FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
