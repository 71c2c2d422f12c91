#!/usr/bin/env python3
"""Deliberate test bug: a spare cluster of a DEF removed, a spare input left floating or a spare output wired."""

import argparse
import re
from pathlib import Path

import edit

COMPONENT = re.compile(r"^[ \t]*- (\S+) (\S+)[^;]*;[ \t]*\n", re.M)
NET = re.compile(r"^[ \t]*- (\S+)((?:\s+\( \S+ \S+ \))*)", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
# every kit cell with a single output but the tie cells and flops calls it Y
WITH_Y = re.compile(r"(INV|BUF|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)")


def section(text, name):
    start = text.index("\n%s " % name) + 1
    return start, text.index("\nEND %s" % name, start)


def recount(text, name, change):
    count = re.search(r"^%s (\d+) ;" % name, text, re.M)
    return text[:count.start()] + "%s %d ;" % (name, int(count.group(1)) + change) + text[count.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("how", choices=["remove_cluster", "float_input", "wire_into_logic"],
                        help="remove_cluster: every cell of one cluster and its tie net deleted; float_input: one "
                        "spare input taken off its tie net; wire_into_logic: one spare's Y added to a functional net")
    parser.add_argument("layout", help="DEF with spare clusters, changed in place")
    options = parser.parse_args()

    text = Path(options.layout).read_text()
    start, end = section(text, "COMPONENTS")
    masters = {m.group(1): m.group(2) for m in COMPONENT.finditer(text, start, end)}
    start, end = section(text, "NETS")
    nets = list(NET.finditer(text, start, end))

    # clusters by their tie nets: a TIELO output on a net named <cluster>_tie
    ties = [net for net in nets if net.group(1).endswith("_tie")
            and any(masters.get(owner, "").startswith("TIELO") for owner, _ in CONNECTION.findall(net.group(2)))]
    if not ties:
        raise SystemExit("no spare tie net in %s" % options.layout)
    stems = [net.group(1)[:-len("tie")] for net in ties]
    tie = ties[len(ties) // 2]
    stem = stems[len(ties) // 2]
    members = [name for name in masters if name.startswith(stem)]

    if options.how == "remove_cluster":
        start, end = section(text, "NETS")
        body = re.sub(r"^[ \t]*- %s\b.*?;[ \t]*\n" % re.escape(tie.group(1)), "", text[start:end], count=1,
                      flags=re.M | re.S)
        text = recount(text[:start] + body + text[end:], "NETS", -1)
        start, end = section(text, "COMPONENTS")
        body = COMPONENT.sub(lambda m: "" if m.group(1).startswith(stem) else m.group(0), text[start:end])
        text = recount(text[:start] + body + text[end:], "COMPONENTS", -len(members))
        print("spare_faults: %d cells of cluster %s and net %s removed from %s"
              % (len(members), stem.rstrip("_"), tie.group(1), options.layout))
    elif options.how == "float_input":
        inputs = [(owner, pin) for owner, pin in CONNECTION.findall(tie.group(2))
                  if not masters.get(owner, "").startswith("TIELO")]
        if not inputs:
            raise SystemExit("tie net %s holds no spare input" % tie.group(1))
        owner, pin = inputs[-1]
        connections = tie.group(2).replace(" ( %s %s )" % (owner, pin), "", 1)
        text = text[:tie.start(2)] + connections + text[tie.end(2):]
        print("spare_faults: %s/%s taken off %s in %s" % (owner, pin, tie.group(1), options.layout))
    else:
        spare = next((name for name in members if WITH_Y.match(masters[name])), None)
        if spare is None:
            raise SystemExit("cluster %s has no spare with a Y output" % stem.rstrip("_"))
        spare_cells = tuple(stems)
        functional = next((net for net in nets if net.group(2).strip() and not net.group(1).startswith(spare_cells)
                           and not any(owner.startswith(spare_cells) for owner, _ in CONNECTION.findall(net.group(2)))),
                          None)
        if functional is None:
            raise SystemExit("no functional net in %s" % options.layout)
        text = text[:functional.end(2)] + " ( %s Y )" % spare + text[functional.end(2):]
        print("spare_faults: %s/Y added to net %s in %s" % (spare, functional.group(1), options.layout))
    edit.replace_file(options.layout, text)


if __name__ == "__main__":
    main()
