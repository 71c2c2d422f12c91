#!/usr/bin/env python3
"""Registers that one input port reaches through logic, and the most gates on the way, in a netlist."""

import argparse
import sys
from collections import defaultdict

import liberty
import netlist
import port_stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or final netlist of the block")
    parser.add_argument("port", help="input port bit, such as ls_req_ready")
    parser.add_argument("--sdc", required=True, help="constraints whose case analysis holds the test ports")
    options = parser.parse_args()
    try:
        library = liberty.Library(liberty.kit_files())
        design = netlist.read_verilog([options.netlist], port_stages.TOP)
        # a synthesized netlist has no scan ports yet, so held ports that it lacks are left out
        names = {name for name in design.ports}
        held = {name: value for name, value in port_stages.held_ports(options.sdc).items()
                if name.split("[")[0] in names}
        stages = port_stages.Stages(design, library, held)
        if options.port not in stages.bits or stages.bits[options.port][0] != "input":
            raise port_stages.StageError("%s is not an input of %s" % (options.port, options.netlist))
        found = stages.first_stage(stages.bits[options.port][1])
        logic = [cell for kind, cell, _ in found if kind == "logic"]
        reached, depth = stages.cone(logic) if logic else (set(), 0)
        for kind, cell, pin in found:
            if kind in port_stages.SEQUENTIAL:
                reached.add((kind, cell.path, pin))
    except (port_stages.StageError, OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print("port_cone: FAIL: %s" % error)
        return 1

    groups = defaultdict(int)
    for kind, path, _ in reached:
        groups[(kind, port_stages.group_of(path))] += 1
    flops = sum(count for (kind, _), count in groups.items() if kind == "flop")
    gates = sum(count for (kind, _), count in groups.items() if kind == "icg")
    print("port_cone: %s reaches %d flops and %d clock-gate enables, at most %d gates deep" %
          (options.port, flops, gates, depth))
    for (kind, group), count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print("  %5d  %-5s %s" % (count, kind, group))
    if flops + gates == 0:
        print("port_cone: FAIL: %s reaches no register" % options.port)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
