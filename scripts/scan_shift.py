#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-stitched netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import cell_models
import liberty
import netlist
import project
from check_floorplan import read_settings, spare_tie_net

ROOT = project.ROOT
CHAINS = 17
RING_CHAIN = 16
EXTRA_CYCLES = 64
SIM4 = ROOT / "tools" / "sim4.sh"
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"


class ChainError(Exception):
    pass


def evaluate(function, values):
    """Value of a Liberty function for pin values of 0 and 1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    def both():
        value = differ()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= differ()
        return value

    def differ():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    return either()


class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.drivers = {}
        for cell in design.cells:
            for pin, nets in cell.pins.items():
                if library.direction(cell.type, pin) == "output":
                    for net in nets:
                        self.drivers[net] = (cell, pin)
        self.port_bits = {}
        for name, (_, nets) in design.ports.items():
            for position, net in enumerate(nets):
                self.port_bits[net] = name if len(nets) == 1 else "%s[%d]" % (name, len(nets) - 1 - position)

    def describe(self, net):
        if net in self.port_bits:
            return "port %s" % self.port_bits[net]
        if net in self.design.constants:
            return "constant %s" % self.design.constants[net]
        found = self.drivers.get(net)
        if found is None:
            return "undriven net %s" % self.design.net_name(net)
        return "%s/%s (%s)" % (found[0].path, found[1], found[0].type)

    def single(self, cell, pin):
        nets = cell.pins.get(pin) or []
        if len(nets) != 1:
            raise ChainError("%s has no connection on %s" % (cell.path, pin))
        return nets[0]

    def clock(self, flop):
        """Clock port of a flop and whether its capturing edge is the port's falling edge."""
        net = self.single(flop, self.library.clock_pins(flop.type)[0])
        falling = self.library.falling_edge(flop.type)
        for _ in range(256):
            if net in self.port_bits:
                return self.port_bits[net], falling
            found = self.drivers.get(net)
            if found is None:
                break
            cell, _ = found
            kind = self.library.kind(cell.type)
            if kind == "icg":
                net = self.single(cell, "CLK")
            elif kind in ("buffer", "inverter"):
                falling ^= kind == "inverter"
                net = self.single(cell, self.library.data_input(cell.type))
            else:
                break
        raise ChainError("the clock of %s comes from %s" % (flop.path, self.describe(net)))

    def shift_value(self, net):
        """Value of a net while scan_en is high, where it follows scan_en through buffers and inverters."""
        inverted = 0
        for _ in range(256):
            if self.port_bits.get(net) == "scan_en":
                return 1 ^ inverted
            found = self.drivers.get(net)
            if found is None:
                return None
            cell, _ = found
            kind = self.library.kind(cell.type)
            if kind not in ("buffer", "inverter"):
                return None
            inverted ^= kind == "inverter"
            net = self.single(cell, self.library.data_input(cell.type))
        return None

    def pass_through(self, cell, output):
        """The input that a gate passes to its output while scan_en is high, and whether it inverts it."""
        function = self.library.cells[cell.type]["functions"].get(output)
        inputs = [pin for pin, direction in self.library.cells[cell.type]["pins"].items() if direction == "input"]
        if not function:
            return None
        held = {}
        free = []
        for pin in inputs:
            value = self.shift_value(self.single(cell, pin))
            if value is None:
                free.append(pin)
            else:
                held[pin] = value
        if len(free) != 1:
            return None
        low = evaluate(function, dict(held, **{free[0]: 0}))
        high = evaluate(function, dict(held, **{free[0]: 1}))
        if low == high:
            return None
        return free[0], low == 1

    def chain(self, index, scan_in, scan_out):
        """Flops from scan_in to scan_out, with the inversions between them."""
        flops = []
        parities = []
        parity = 0
        net = scan_out
        seen = set()
        while net != scan_in:
            if net in seen:
                raise ChainError("chain %d loops at %s" % (index, self.describe(net)))
            seen.add(net)
            found = self.drivers.get(net)
            if found is None:
                raise ChainError("chain %d is cut: %s does not go back to scan_in[%d]"
                                 % (index, self.describe(net), index))
            cell, pin = found
            kind = self.library.kind(cell.type)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.single(cell, self.library.data_input(cell.type))
            elif kind == "flop" and "SI" in cell.pins:
                flops.append((cell, pin))
                parities.append(parity)
                parity = 0
                net = self.single(cell, "SI")
            else:
                through = self.pass_through(cell, pin) if kind == "logic" else None
                if through is None:
                    raise ChainError("chain %d is cut: it meets %s" % (index, self.describe(net)))
                parity ^= through[1]
                net = self.single(cell, through[0])
        parities.append(parity)
        flops.reverse()
        parities.reverse()
        return flops, parities


def expected_outputs(stages, parities, inputs):
    """Shift model of one chain: the bit at scan_out after each rising edge, None where unknown."""
    values = [None] * len(stages)
    outputs = []

    def invert(value, flag):
        return None if value is None else value ^ flag

    def capture(falling):
        sources = [invert(inputs[cycle], parities[0])]
        for position in range(1, len(stages)):
            sources.append(invert(stage_output(position - 1), parities[position]))
        for position, (edge_falling, _) in enumerate(stages):
            if edge_falling == falling:
                values[position] = sources[position]

    def stage_output(position):
        return invert(values[position], stages[position][1])

    for cycle in range(len(inputs)):
        capture(False)
        outputs.append(invert(stage_output(len(stages) - 1), parities[-1]) if stages else None)
        capture(True)
    return outputs


def check_spare_flops(design, spares, on_chain, prefix):
    """Spare flops on no chain, with SI, SE, D and CLK on their cluster's tie net."""
    chained = [cell for cell in spares if id(cell) in on_chain]
    loose = []
    for cell in spares:
        tie = spare_tie_net(cell.path, prefix)
        for pin in ("SI", "SE", "D", "CLK"):
            nets = cell.pins.get(pin) or []
            if len(nets) != 1 or design.net_name(nets[0]) != tie:
                loose.append("%s/%s is on %s, not %s" % (cell.path, pin, ", ".join(map(design.net_name, nets))
                                                         or "no net", tie))
    print("scan_shift: %d spare flops (%s*) set apart from the chains" % (len(spares), prefix))
    for cell in chained[:10]:
        print("scan_shift: spare flop on a chain: %s (%s)" % (cell.path, cell.type))
    for text in loose[:10]:
        print("scan_shift: spare flop pin %s" % text)
    if chained or loose:
        raise ChainError("%d spare flops are on a chain and %d of their SI, SE, D and CLK pins are off their "
                         "cluster's tie net" % (len(chained), len(loose)))


def main():
    setup = project.load()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-stitched gate-level Verilog (placed or final)")
    parser.add_argument("--top", default=setup.top)
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's typical files)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="work folder (default build/checks/scan/FOLDER_NETLIST)")
    parser.add_argument("--spares", metavar="SETTINGS_FILE",
                        help="spare settings (spare_prefix): spare flops are held off the chains, inputs tied")
    options = parser.parse_args()

    netlist_path = Path(os.path.abspath(options.netlist))
    default = ROOT / "build" / "checks" / "scan" / ("%s_%s" % (netlist_path.parent.name, netlist_path.stem))
    work = Path(os.path.abspath(options.out or default))
    work.mkdir(parents=True, exist_ok=True)
    try:
        absent = project.missing([netlist_path] + setup.macro_models + ([options.spares] if options.spares else []))
        if absent:
            raise ChainError("missing input: %s" % ", ".join(absent))
        prefix = None
        if options.spares:
            prefix = read_settings(options.spares).get("spare_prefix")
            if not prefix:
                raise ChainError("%s gives no spare_prefix" % options.spares)
        library = liberty.Library(options.liberty or liberty.kit_files())
        design = netlist.read_verilog([netlist_path], options.top)
        tracer = Tracer(design, library)
        for name in ("scan_in", "scan_out", "scan_en"):
            if name not in design.ports:
                raise ChainError("the netlist has no port %s" % name)
        if len(design.ports["scan_in"][1]) != CHAINS or len(design.ports["scan_out"][1]) != CHAINS:
            raise ChainError("scan_in and scan_out must be %d bits wide" % CHAINS)

        # chains from the netlist
        chains = []
        on_chain = set()
        for index in range(CHAINS):
            scan_in = design.ports["scan_in"][1][CHAINS - 1 - index]
            scan_out = design.ports["scan_out"][1][CHAINS - 1 - index]
            flops, parities = tracer.chain(index, scan_in, scan_out)
            if not flops:
                raise ChainError("chain %d holds no flop" % index)
            wanted = "ring_clk" if index == RING_CHAIN else "clk"
            stages = []
            for flop, pin in flops:
                port, falling = tracer.clock(flop)
                if port != wanted:
                    raise ChainError("chain %d holds %s, which is clocked by %s" % (index, flop.path, port))
                stages.append((falling, pin == "QN"))
                on_chain.add(id(flop))
            chains.append((stages, parities))
            falling_count = sum(1 for falling, _ in stages if falling)
            print("scan_shift: chain %2d on %-8s %5d flops (%d on the falling edge), %d inverters"
                  % (index, wanted, len(stages), falling_count, sum(parities)))
        flops = [cell for cell in design.cells if library.kind(cell.type) == "flop"]
        if prefix:
            spares = [cell for cell in flops if cell.path.startswith(prefix)]
            flops = [cell for cell in flops if not cell.path.startswith(prefix)]
            check_spare_flops(design, spares, on_chain, prefix)
        off_chain = [cell for cell in flops if id(cell) not in on_chain]
        if off_chain:
            for cell in off_chain[:10]:
                print("scan_shift: off every chain: %s (%s)" % (cell.path, cell.type))
            raise ChainError("%d of %d flops are on no chain" % (len(off_chain), len(flops)))

        # vectors and their expected outputs
        cycles = max(len(stages) for stages, _ in chains) + EXTRA_CYCLES
        generator = random.Random(options.seed)
        inputs = [[generator.randrange(2) for _ in range(cycles)] for _ in range(CHAINS)]
        outputs = [expected_outputs(stages, parities, inputs[index])
                   for index, (stages, parities) in enumerate(chains)]
        with open(work / "stimulus.mem", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(inputs[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
        with open(work / "expected.mem", "w") as handle:
            for cycle in range(cycles):
                bits = [outputs[index][cycle] for index in reversed(range(CHAINS))]
                handle.write("".join("x" if bit is None else str(bit) for bit in bits) + "\n")
        wanted_checks = [sum(1 for bit in outputs[index] if bit is not None) for index in range(CHAINS)]

        # simulation
        models = cell_models.build(options.liberty or liberty.kit_files(macros=()), work / "cells.v")
        (work / "files.f").write_text("\n".join(str(path) for path in
                                                [netlist_path, models] + setup.macro_models + [BENCH]) + "\n")
        log = work / "scan_shift.log"
        result = subprocess.run([str(SIM4), str(work / "files.f"), "scan_shift_tb", str(log),
                                 "+stimulus=%s" % (work / "stimulus.mem"), "+expected=%s" % (work / "expected.mem"),
                                 "+cycles=%d" % cycles], cwd=ROOT, capture_output=True, text=True)
        text = log.read_text() if log.is_file() else ""
        for line in text.splitlines():
            if line.startswith("scan shift:"):
                print("scan_shift: %s" % line[len("scan shift:"):].strip())
        reports = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                   for match in re.finditer(r"^SCAN chain (\d+) checked (\d+) mismatched (\d+) unknown (\d+)",
                                            text, re.M)}
        failed = []
        for index in range(CHAINS):
            checked, mismatched, unknown = reports.get(index, (0, -1, -1))
            if index not in reports or checked != wanted_checks[index] or mismatched or unknown:
                failed.append(index)
            print("scan_shift: chain %2d: %s" % (index, "%d bits checked, %d wrong, %d unknown"
                                                 % (checked, mismatched, unknown) if index in reports
                                                 else "no report"))
        if result.returncode != 0 and not failed:
            raise ChainError((result.stderr or result.stdout).strip()[-400:])
        if failed:
            raise ChainError("the pattern does not pass through chain %s (%s)" % (", ".join(map(str, failed)), log))
    except (ChainError, OSError, ValueError, RuntimeError, netlist.NetlistError) as error:
        print("scan_shift: FAIL: %s" % error)
        return 1
    print("scan_shift: PASS: a pattern of %d bits passed through all %d chains with scan_en high" % (cycles, CHAINS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
