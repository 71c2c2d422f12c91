#!/usr/bin/env python3
"""Deliberate test bug: one scan flop of a stitched netlist cut from its chain, held out of shift or unlinked."""

import argparse
import re
from pathlib import Path

import edit

COMPONENT = re.compile(r"^[ \t]*- (\S+) (\S+)", re.M)
NET = re.compile(r"^[ \t]*- (\S+)((?:\s+\( \S+ \S+ \))*)", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def pick(flops, scan_in, scan_out):
    """A flop from the middle of the file whose scan output feeds the next flop's SI directly, with that flop."""
    sinks = {}
    for flop in flops:
        sinks.setdefault(scan_in(flop), []).append(flop)
    middle = len(flops) // 2
    for flop in flops[middle:] + flops[:middle]:
        following = sinks.get(scan_out(flop), [])
        if len(following) == 1 and following[0] != flop and len(sinks[scan_in(flop)]) == 1:
            return flop, following[0]
    raise SystemExit("no flop links straight into the next one's SI")


def unlink_netlist(path, text):
    flops = [cell for cell in edit.instances(text) if cell.type.startswith("SDF") and "SI" in cell.pins
             and not cell.pins["SI"].startswith("1'b")]
    flop, following = pick(flops, lambda cell: cell.pins["SI"], lambda cell: cell.pins.get("QN"))

    # an escaped name ends at white space, which the pin's closing parenthesis must not join
    def net(name):
        return name + " " if name.startswith("\\") else name

    edits = [(flop, edit.with_pins(flop, {"SI": net(flop.pins["QN"])})),
             (following, edit.with_pins(following, {"SI": net(flop.pins["SI"])}))]
    edit.replace_file(path, edit.rewrite(text, edits))
    return flop.plain, following.plain


def unlink_layout(path, text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    flops = [m.group(1) for m in COMPONENT.finditer(text, start, end) if m.group(2).startswith("SDF")]
    known = set(flops)
    start = text.index("\nNETS ", end)
    end = text.index("\nEND NETS", start)
    nets = list(NET.finditer(text, start, end))
    pin_net = {}
    for index, net in enumerate(nets):
        for owner, pin in CONNECTION.findall(net.group(2)):
            if owner in known:
                pin_net[(owner, pin)] = index
    stitched = [name for name in flops if (name, "SI") in pin_net]
    flop, following = pick(stitched, lambda name: pin_net[(name, "SI")], lambda name: pin_net.get((name, "QN")))

    # the flop's SI moves to its own QN net, the next flop's SI to the net that the flop's SI was on
    moves = {pin_net[(flop, "SI")]: ((flop, "SI"), (following, "SI")),
             pin_net[(flop, "QN")]: ((following, "SI"), (flop, "SI"))}
    pieces = []
    position = 0
    for index in sorted(moves):
        net = nets[index]
        (gone, gone_pin), (added, added_pin) = moves[index]
        connections = net.group(2).replace(" ( %s %s )" % (gone, gone_pin), "", 1)
        if connections == net.group(2):
            raise SystemExit("net %s does not list %s %s" % (net.group(1), gone, gone_pin))
        pieces += [text[position:net.start(2)], connections + " ( %s %s )" % (added, added_pin)]
        position = net.end(2)
    edit.replace_file(path, "".join(pieces) + text[position:])
    return flop, following


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("how", choices=["cut", "enable", "unlink"],
                        help="cut: the flop's scan input tied low; enable: its scan enable tied low; unlink: the next "
                        "flop's SI takes the flop's scan input and the flop shifts its own output, so the chain "
                        "passes it by")
    parser.add_argument("netlist", help="flat scan-stitched Verilog, or for unlink also a DEF, changed in place")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    if options.how == "unlink":
        unlink = unlink_layout if options.netlist.endswith(".def") else unlink_netlist
        flop, following = unlink(options.netlist, text)
        print("break_scan: %s left on no chain, %s linked past it in %s" % (flop, following, options.netlist))
        return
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
