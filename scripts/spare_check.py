#!/usr/bin/env python3
"""Holds the spare cells of a final layout to their plan: count, master, placement, tie nets and reach."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import LEFS, Report, read_lefs, read_settings, spare_tie_net

SETTINGS = ("spare_prefix", "spare_flavour", "spare_mix", "spare_tie", "spare_reach", "spare_clusters")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
SHOWN = 8


class LayoutError(Exception):
    pass


def listed(names):
    names = list(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_layout(path):
    """Components and net connections of a DEF, line by line, with the wiring skipped."""
    units = None
    die = None
    components = {}
    nets = {}
    declared = {}
    section = None
    pending = ""
    net = None
    open_header = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)[:4]]
                elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text == "END " + section:
                section = None
                continue

            # one component a statement, which may run over several lines
            if section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if not pending.endswith(";"):
                    continue
                fields = pending.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise LayoutError(f"{path}: cannot read the component statement '{pending[:80]}'")
                place = PLACEMENT.search(pending)
                status = place.group(1) if place else "UNPLACED"
                located = place and place.group(2) is not None
                components[fields[1]] = {
                    "master": fields[2],
                    "status": status,
                    "x": int(place.group(2)) if located else None,
                    "y": int(place.group(3)) if located else None,
                }
                pending = ""
                continue

            # connections of a net: the pairs before its first option
            if text.startswith("- "):
                fields = text.split()
                net = fields[1]
                nets[net] = []
                open_header = True
                fields = fields[2:]
            elif open_header:
                fields = text.split()
            else:
                continue
            connections = nets[net]
            index = 0
            while index < len(fields):
                token = fields[index]
                if token == "(" and index + 3 < len(fields) and fields[index + 3] == ")":
                    connections.append((fields[index + 1], fields[index + 2]))
                    index += 4
                elif token in ("+", ";"):
                    open_header = False
                    break
                else:
                    raise LayoutError(f"{path}: cannot read the connections of net {net} at '{token}'")
    if section is not None:
        raise LayoutError(f"{path} ends inside its {section} section")
    if units is None or die is None:
        raise LayoutError(f"{path} gives no UNITS or DIEAREA")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise LayoutError(f"{path} has no {name} section")
        if found != declared[name]:
            raise LayoutError(f"{path} declares {declared[name]} {name.lower()} and lists {found}")
    return {"units": units, "die": die, "components": components, "nets": nets}


def read_plan(settings, report):
    """The spare settings, or None when one is missing or cannot be read."""
    for key in SETTINGS:
        report.check(key in settings, f"settings give {key}")
    if not all(key in settings for key in SETTINGS):
        return None
    mix = settings["spare_mix"].split()
    tie = settings["spare_tie"].split()
    prefix = settings["spare_prefix"]
    try:
        reach = float(settings["spare_reach"])
        clusters = int(settings["spare_clusters"])
    except ValueError:
        reach, clusters = -1.0, -1
    readable = (bool(mix) and len(mix) % 2 == 0 and len(tie) == 2 and bool(prefix) and reach > 0 and clusters >= 0
                and len(set(mix[0::2] + tie[:1])) == len(mix) // 2 + 1)
    if not report.check(readable, f"the spare settings can be read (prefix {prefix}, {len(mix) // 2} kinds in "
                        f"spare_mix, spare_tie {settings['spare_tie']}, spare_reach {settings['spare_reach']}, "
                        f"spare_clusters {settings['spare_clusters']})"):
        return None
    suffix = f"_ASAP7_75t_{settings['spare_flavour']}"
    masters = {kind: master + suffix for kind, master in zip(mix[0::2], mix[1::2])}
    masters[tie[0]] = tie[1] + suffix
    # clusters are numbered from zero, on two digits or as many as their count takes, so the plan names each one
    digits = max(2, len(str(clusters)))
    return {"prefix": prefix, "masters": masters, "tie": tie[0], "reach": reach, "clusters": clusters,
            "names": [f"c{index:0{digits}d}" for index in range(clusters)]}


def check_counts(spares, plan, report):
    by_kind = defaultdict(set)
    for cluster, kind in spares.values():
        by_kind[kind].add(cluster)
    planned = set(plan["names"])
    for kind in plan["masters"]:
        found = by_kind.get(kind, set())
        missing = sorted(planned - found)
        extra = sorted(found - planned)
        what = f"tie cells ({kind})" if kind == plan["tie"] else f"{kind} spares"
        report.check(len(found) == plan["clusters"] and not missing and not extra,
                     f"{plan['clusters']} {what}, one in each cluster ({len(found)}"
                     + (f"; missing in {listed(missing)}" if missing else "")
                     + (f"; outside the plan: {listed(extra)}" if extra else "") + ")")


def check_spare_cells(components, spares, plan, report):
    wrong = [f"{name} is {components[name]['master']}, not {plan['masters'][kind]}"
             for name, (_, kind) in spares.items() if components[name]["master"] != plan["masters"][kind]]
    report.check(not wrong, "every spare and tie cell is its kind's planned master and flavour"
                 + (f" ({len(wrong)} not: {listed(wrong)})" if wrong else ""))
    loose = [f"{name} ({components[name]['status']})" for name in spares
             if components[name]["status"] not in ("PLACED", "FIXED") or components[name]["x"] is None]
    report.check(not loose, "every spare and tie cell is placed (PLACED or FIXED)"
                 + (f" ({len(loose)} not: {listed(loose)})" if loose else ""))


def check_connections(layout, cells, spares, plan, report):
    components = layout["components"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner in spares:
                pin_net[(owner, pin)] = net

    # pins by direction from the LEF, supply pins aside
    inputs = []
    outputs = []
    unknown = sorted({components[name]["master"] for name in spares if components[name]["master"] not in cells})
    if not report.check(not unknown, "the LEFs hold every spare master"
                        + (f" ({listed(unknown)} not)" if unknown else "")):
        return
    for name, (_, kind) in spares.items():
        for pin, info in cells[components[name]["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] == "OUTPUT":
                outputs.append((name, kind, pin))
            else:
                inputs.append((name, pin, info["use"]))

    # every input on its own cluster's tie net
    wrong = []
    for name, pin, use in inputs:
        net = pin_net.get((name, pin))
        expected = spare_tie_net(name, plan["prefix"])
        label = f"{name}/{pin}" + (" (clock)" if use == "CLOCK" else "")
        if net is None:
            wrong.append(f"{label} is unconnected")
        elif net != expected:
            wrong.append(f"{label} is on {net}, not {expected}")
    report.check(not wrong, f"every spare input and clock pin is on its own cluster's tie net ({len(inputs)} pins)"
                 + (f"; {len(wrong)} off it: {listed(wrong)}" if wrong else ""))

    # tie cell outputs drive their tie net, spare outputs nothing
    wrong = []
    for name, kind, pin in outputs:
        net = pin_net.get((name, pin))
        if kind == plan["tie"]:
            expected = spare_tie_net(name, plan["prefix"])
            if net != expected:
                wrong.append(f"{name}/{pin} is on {net or 'no net'}, not {expected}")
        elif net is not None:
            wrong.append(f"{name}/{pin} is on {net}")
    report.check(not wrong, f"no spare output is connected, and each tie cell drives its cluster's tie net "
                 f"({len(outputs)} output pins)" + (f"; {len(wrong)} wrong: {listed(wrong)}" if wrong else ""))

    # the tie nets hold their own cluster only
    tie_nets = {spare_tie_net(name, plan["prefix"]) for name in spares}
    tie_nets |= {net for net in layout["nets"] if net.startswith(plan["prefix"]) and net.endswith("_tie")}
    own_inputs = {(name, pin) for name, pin, _ in inputs}
    foreign = []
    for net in sorted(tie_nets):
        connections = layout["nets"].get(net)
        if connections is None:
            continue
        drivers = 0
        for owner, pin in connections:
            if owner in spares and spare_tie_net(owner, plan["prefix"]) == net:
                if spares[owner][1] == plan["tie"] and (owner, pin) not in own_inputs:
                    drivers += 1
                    continue
                if (owner, pin) in own_inputs:
                    continue
            foreign.append(f"{owner}/{pin} on {net}")
        if drivers != 1:
            foreign.append(f"{net} has {drivers} tie cell outputs")
    report.check(not foreign, f"each tie net holds its own tie cell's output and its own cluster's spare inputs only "
                 f"({len(tie_nets)} nets)" + (f"; {len(foreign)} wrong: {listed(foreign)}" if foreign else ""))


class Tiles:
    """Spares of one kind, and for each square tile of the die the few of them that can be the nearest to a
    point in it: those no farther from the tile than the least distance that covers the whole tile."""

    def __init__(self, points, size):
        self.points = points
        self.size = size
        self.tiles = {}

    def candidates(self, column, row):
        x0, y0 = column * self.size, row * self.size
        x1, y1 = x0 + self.size, y0 + self.size
        cover = min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x, y, _ in self.points)
        return [point for point in self.points
                if max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1) <= cover]

    def nearest(self, x, y):
        key = (x // self.size, y // self.size)
        near = self.tiles.get(key)
        if near is None:
            near = self.tiles[key] = self.candidates(*key)
        return min((abs(x - sx) + abs(y - sy), name) for sx, sy, name in near)


def check_reach(layout, cells, spares, plan, report):
    components = layout["components"]
    units = layout["units"]
    logic = []
    unknown = set()
    for name, component in components.items():
        if name in spares or component["x"] is None or PHYSICAL.match(component["master"]):
            continue
        cell = cells.get(component["master"])
        if cell is None:
            unknown.add(component["master"])
        elif cell["class"].startswith("CORE"):
            logic.append((component["x"], component["y"], name))
    if not report.check(not unknown, "the LEFs hold every placed master"
                        + (f" ({listed(sorted(unknown))} not)" if unknown else "")):
        return
    if not report.check(bool(logic), f"the layout places logic cells ({len(logic)})"):
        return

    die = layout["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    limit = plan["reach"] * units
    for kind in plan["masters"]:
        points = [(components[name]["x"], components[name]["y"], name) for name, (_, found) in spares.items()
                  if found == kind and components[name]["x"] is not None]
        if not points:
            report.check(False, f"reach of {kind}: all {len(logic)} logic cells within {plan['reach']} um of a spare "
                         f"of the kind (the layout places none)")
            continue
        tiles = Tiles(points, max(1, int(math.sqrt(area / len(points)) / 4)))
        worst = None
        beyond = 0
        for x, y, name in logic:
            distance, spare = tiles.nearest(x, y)
            if distance > limit + 1e-6:
                beyond += 1
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, spare)
        distance, name, x, y, spare = worst
        report.check(beyond == 0, f"reach of {kind}: all {len(logic)} logic cells within {plan['reach']} um of a spare "
                     f"of the kind ({beyond} beyond); the worst is {distance / units:.3f} um, from {name} at "
                     f"({x / units:.3f}, {y / units:.3f}) to {spare}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the spare cells")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings and the spare settings; a later file is read over an earlier one")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, for LEF")
    args = parser.parse_args()

    lefs = [Path(args.platform) / "lef" / name for name in LEFS]
    missing = [str(p) for p in [*map(Path, args.settings), Path(args.layout), *lefs] if not p.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL: input {path} is missing")
        return 1

    report = Report()
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    plan = read_plan(settings, report)
    if plan is None:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    cells = read_lefs(lefs)
    try:
        layout = read_layout(args.layout)
    except (LayoutError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    components = layout["components"]
    print(f"spare_check: {len(components)} components and {len(layout['nets'])} nets in {args.layout}")

    # spares by kind and cluster, from their names
    spares = {}
    strays = []
    for name in components:
        if not name.startswith(plan["prefix"]):
            continue
        cluster, _, kind = name[len(plan["prefix"]):].partition("_")
        if cluster and kind in plan["masters"]:
            spares[name] = (cluster, kind)
        else:
            strays.append(name)
    report.check(not strays, f"every cell named {plan['prefix']}* is a spare of a planned kind"
                 + (f" ({len(strays)} not: {listed(strays)})" if strays else ""))
    if plan["clusters"] and not spares:
        report.check(False, f"the layout holds spare cells, {plan['clusters']} clusters being planned (it holds none)")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    print(f"spare_check: {len(spares)} spare and tie cells by master "
          f"(planned {plan['clusters']} x {len(plan['masters'])} = {plan['clusters'] * len(plan['masters'])})")
    for master, count in sorted(Counter(components[name]["master"] for name in spares).items()):
        print(f"  {count:6d}  {master}")

    check_counts(spares, plan, report)
    check_spare_cells(components, spares, plan, report)
    check_connections(layout, cells, spares, plan, report)
    check_reach(layout, cells, spares, plan, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
