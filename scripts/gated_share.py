#!/usr/bin/env python3
"""Share of flops whose clock comes only through an integrated clock gate."""

import argparse
import collections
import re
import sys

import liberty
import netlist
from check_floorplan import read_settings

TARGET = 0.90
SEPARATORS = re.compile(r"[./](?![^\[]*\])")
REGISTER_SUFFIX = re.compile(r"(\$_\w+|_reg)?(\[\d+\])*(\$_\w+)?$")


def hierarchy_group(path, depth):
    parts = [part for part in SEPARATORS.split(path) if part]
    leaf = REGISTER_SUFFIX.sub("", parts[-1]) or parts[-1]
    parts = parts[:-1] + [leaf]
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="gate-level Verilog (the top module and any submodules)")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's typical files)")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in the groups of ungated flops")
    parser.add_argument("--spares", metavar="SETTINGS_FILE",
                        help="spare settings (spare_prefix): spare flops are counted apart, their clock tied low")
    options = parser.parse_args()

    try:
        prefix = read_settings(options.spares).get("spare_prefix") if options.spares else None
        if options.spares and not prefix:
            raise ValueError("%s gives no spare_prefix" % options.spares)
        library = liberty.Library(options.liberty or liberty.kit_files())
        design = netlist.read_verilog(options.netlist, options.top)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print("gated_share: FAIL: %s" % error)
        return 1

    # drivers of every net
    design.cells = [cell for cell in design.cells if not liberty.PHYSICAL_CELL.match(cell.type)]
    unknown = collections.Counter(cell.type for cell in design.cells if library.kind(cell.type) is None)
    if unknown:
        for cell_type, count in unknown.most_common():
            print("gated_share: no Liberty cell %s (%d instances)" % (cell_type, count))
        print("gated_share: FAIL: the netlist uses cells that the Liberty files lack")
        return 1
    drivers = {}
    for cell in design.cells:
        for pin, nets in cell.pins.items():
            if library.direction(cell.type, pin) == "output":
                for net in nets:
                    drivers[net] = cell
    port_nets = {}
    for name, (direction, nets) in design.ports.items():
        if direction == "input":
            for net in nets:
                port_nets[net] = name

    def clock_nets(flop):
        return [net for pin in dict.fromkeys(library.clock_pins(flop.type)) for net in flop.pins.get(pin, [])]

    def tied_low(net):
        cell = drivers.get(net)
        if cell is None:
            return design.constants.get(net) == "0"
        functions = library.cells[cell.type]["functions"]
        return any(functions.get(pin) == "0" and net in nets for pin, nets in cell.pins.items())

    # clock path of every flop
    def clock_source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            cell = drivers.get(net)
            if cell is None:
                if net in port_nets:
                    return "port", port_nets[net]
                if net in design.constants:
                    return "constant", design.constants[net]
                return "undriven", design.net_name(net)
            kind = library.kind(cell.type)
            if kind == "icg":
                return "gate", cell.path
            if kind in ("buffer", "inverter"):
                nets = cell.pins.get(library.data_input(cell.type), [])
                if len(nets) != 1:
                    return "undriven", cell.path
                net = nets[0]
                continue
            return "other", "%s (%s)" % (cell.path, cell.type)
        return "loop", design.net_name(net)

    flops = [cell for cell in design.cells if library.kind(cell.type) == "flop"]
    latches = [cell for cell in design.cells if library.kind(cell.type) == "latch"]
    spares = []
    clocked_spares = []
    if prefix:
        spares = [flop for flop in flops if flop.path.startswith(prefix)]
        flops = [flop for flop in flops if not flop.path.startswith(prefix)]
        for flop in spares:
            nets = clock_nets(flop)
            if len(nets) != 1 or not tied_low(nets[0]):
                clocked_spares.append(flop)
    if not flops:
        print("gated_share: FAIL: the netlist holds no flop")
        return 1
    gated = 0
    ungated = []
    sources = collections.Counter()
    for flop in flops:
        clock_pins = list(dict.fromkeys(library.clock_pins(flop.type)))
        nets = [net for pin in clock_pins for net in flop.pins.get(pin, [])]
        if len(nets) != 1:
            ungated.append(flop)
            sources["unconnected clock pin"] += 1
            continue
        kind, name = clock_source(nets[0])
        if kind == "gate":
            gated += 1
        else:
            ungated.append(flop)
            sources["%s %s" % (kind, name) if kind in ("port", "constant") else kind] += 1

    share = gated / len(flops)
    print("gated_share: %d flops, %d gated, %d ungated" % (len(flops), gated, len(ungated)))
    if latches:
        print("gated_share: %d latch cells left out of the count" % len(latches))
    if prefix:
        print("gated_share: %d spare flops (%s*) left out of the count: %d unclocked spares, clock pin tied low"
              % (len(spares), prefix, len(spares) - len(clocked_spares)))
    for flop in clocked_spares[:10]:
        nets = clock_nets(flop)
        source = clock_source(nets[0]) if len(nets) == 1 else ("an unconnected", "clock pin")
        print("gated_share: spare flop %s has its clock from %s %s" % (flop.path, *source))
    for source, count in sources.most_common():
        print("gated_share: ungated clock from %s: %d" % (source, count))
    groups = collections.Counter(hierarchy_group(flop.path, options.depth) for flop in ungated)
    if groups:
        print("gated_share: ungated flops by hierarchy (top ten of %d groups)" % len(groups))
        for group, count in groups.most_common(10):
            print("  %6d  %s" % (count, group))
    verdict = "PASS" if share >= TARGET else "FAIL"
    print("gated_share: %s: %.2f%% of flops gated (target at least %.0f%%)" % (verdict, 100 * share, 100 * TARGET))
    if verdict == "FAIL":
        print("gated_share: the gated share misses its target")
    if clocked_spares:
        print("gated_share: FAIL: %d spare flops have a clock pin that is not tied low" % len(clocked_spares))
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
