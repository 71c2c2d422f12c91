#!/usr/bin/env python3
"""Netlist patch for a functional ECO on a routed layout.

We compare the released layout's netlist with a netlist synthesized from the changed RTL, gate by gate, on
random patterns: every net is given the signature of its function of the registers, macro outputs and input
ports, which carry the same names in both. A register, clock-gate enable, macro input or output port whose
function changed gets the new netlist's logic, copied only back to the nearest nets that the layout already
has with the same signature. New registers and clock gates are copied with their cones. Gates of the layout
that drive nothing afterwards are swept. The equivalence proof of the patched layout against the new netlist
is what shows that a signature match was a real one.

The patch is written as a Tcl file of calls (eco_net, eco_cell, eco_connect, eco_reconnect, eco_remove,
eco_clock, eco_scan_enable) that the ECO stage defines, with a summary in JSON beside it.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import PHYSICAL_CELL, Library, kit_files  # noqa: E402
from netlist import read_verilog  # noqa: E402

WORDS = 96
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)

# Share of ones in each word of a pattern: even words, then biased ones, so that wide AND and OR terms are
# seen both ways.
DENSITY = [0] * 32 + [2, -2] * 8 + [3, -3] * 8 + [5, -5] * 8 + [7, -7] * 8
MACRO = re.compile(r"^(fakeram|fakeregfile)")
SCAN_TWIN = re.compile(r"^DFF([HL])QN(x[123])_")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def pattern(name):
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    raw = generator.integers(0, 2**63, size=(WORDS, 7), dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=(WORDS, 7), dtype=np.uint64)
    words = np.empty(WORDS, dtype=np.uint64)
    for word, density in enumerate(DENSITY):
        value = raw[word, 0]
        for extra in range(1, abs(density)):
            value = (value & raw[word, extra]) if density > 0 else (value | raw[word, extra])
        words[word] = value
    return words


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZERO"})
    code = compile(expression, text, "eval")
    return names, code


class Side:
    """One netlist with its drivers, loads, sinks and signatures."""

    def __init__(self, path, library, label):
        self.label = label
        self.design = read_verilog([path])
        self.library = library
        self.index()

    def index(self):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for cell in self.design.cells:
            kind = self.cell_kind(cell.type)
            if kind == "physical":
                continue
            self.cells[cell.path] = cell
            self.kind[cell.path] = kind
            for pin, nodes in cell.pins.items():
                direction = self.library.direction(cell.type, pin)
                for index, node in enumerate(nodes):
                    if direction == "output":
                        self.driver[node] = ("cell", cell.path, pin, index)
                    else:
                        self.loads[node].append((cell.path, pin, index))
        for name, (direction, nodes) in self.design.ports.items():
            for index, node in enumerate(nodes):
                bit = port_bit(name, index, len(nodes))
                if direction == "input":
                    self.driver[node] = ("port", bit)
                else:
                    self.loads[node].append(("port", bit, 0))

    def rename(self, names):
        """Give cells new paths, such as a register the layout knows under another type suffix."""
        for cell in self.design.cells:
            cell.path = names.get(cell.path, cell.path)
        self.index()

    def cell_kind(self, cell_type):
        if MACRO.match(cell_type):
            return "macro"
        kind = self.library.kind(cell_type)
        if kind is None and PHYSICAL_CELL.match(cell_type):
            return "physical"
        if kind is None:
            raise SystemExit("%s: cell %s is not in the Liberty files" % (self.label, cell_type))
        return kind

    def sinks(self):
        """Function inputs to compare: register data, clock-gate enables, macro inputs, output ports."""
        found = {}
        for path, cell in self.cells.items():
            kind = self.kind[path]
            clocks = set(self.library.clock_pins(cell.type)) if kind != "macro" else {"clk"}
            if kind == "flop":
                found[path + "/D"] = cell.pins["D"][0]
            elif kind == "icg":
                found[path + "/ENA"] = cell.pins["ENA"][0]
            elif kind == "macro":
                for pin, nodes in cell.pins.items():
                    if self.library.direction(cell.type, pin) == "input" and pin not in clocks:
                        for index, node in enumerate(nodes):
                            found["%s/%s[%d]" % (path, pin, len(nodes) - 1 - index)] = node
        for name, (direction, nodes) in self.design.ports.items():
            if direction == "output":
                for index, node in enumerate(nodes):
                    found[port_bit(name, index, len(nodes))] = node
        return found

    def evaluate(self, functions):
        """Signatures of every net, with register, macro and port outputs as the variables."""
        values = {}
        zero = np.zeros(WORDS, dtype=np.uint64)
        ones = np.full(WORDS, ONES, dtype=np.uint64)
        for node, bit in self.design.constants.items():
            values[node] = ones if bit == "1" else zero
        self.variable = {}
        for node, source in self.driver.items():
            if source[0] == "port":
                self.variable[node] = "port:" + source[1]
            else:
                _, path, pin, index = source
                kind = self.kind[path]
                if kind in ("flop", "macro", "icg", "latch"):
                    self.variable[node] = "%s:%s/%s[%d]" % (kind, path, pin, index)
        for node, name in self.variable.items():
            values[node] = pattern(name)
        # combinational cells in order of their inputs
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for path, cell in self.cells.items():
            if self.kind[path] not in ("logic", "buffer", "inverter"):
                continue
            inputs = [nodes[0] for pin, nodes in cell.pins.items()
                      if self.library.direction(cell.type, pin) == "input"]
            missing = 0
            for node in inputs:
                if node not in values:
                    missing += 1
                    waiting[node].append(path)
            pending[path] = missing
            if missing == 0:
                ready.append(path)
        depth = {node: 0 for node in values}
        self.order = []
        while ready:
            path = ready.pop()
            self.order.append(path)
            cell = self.cells[path]
            scope = {"ONES": ones, "ZERO": zero}
            level = 0
            for pin, nodes in cell.pins.items():
                if self.library.direction(cell.type, pin) == "input":
                    scope[pin] = values[nodes[0]]
                    level = max(level, depth.get(nodes[0], 0))
            for pin, nodes in cell.pins.items():
                if self.library.direction(cell.type, pin) != "output":
                    continue
                names, code = functions[(cell.type, pin)]
                value = eval(code, {}, scope)
                if isinstance(value, int):
                    value = ones if value else zero
                node = nodes[0]
                values[node] = value
                depth[node] = level + 1
                for follower in waiting.pop(node, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        left = [path for path, count in pending.items() if count > 0]
        if left:
            raise SystemExit("%s: %d gates have inputs that nothing drives or lie on a loop, such as %s"
                             % (self.label, len(left), left[0]))
        self.values = values
        self.depth = depth
        return values

    def depends_on(self, names):
        """Nets whose cone reaches any of the named variables."""
        reached = {node for node, name in self.variable.items() if name in names}
        for path in self.order:
            cell = self.cells[path]
            pins = [(pin, nodes[0]) for pin, nodes in cell.pins.items()]
            if any(self.library.direction(cell.type, pin) == "input" and node in reached for pin, node in pins):
                reached.update(node for pin, node in pins if self.library.direction(cell.type, pin) == "output")
        return reached


def port_bit(name, index, width):
    return name if width == 1 else "%s[%d]" % (name, width - 1 - index)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--tcl", required=True, help="patch as calls for the ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--inserted", default="scan_out", help="output ports that layout rewires, not compared")
    arguments = parser.parse_args()

    library = Library(kit_files("SS", vts=("LVT", "RVT", "SLVT")))
    functions = {}
    for cell_type, cell in library.cells.items():
        for pin, text in cell["functions"].items():
            if cell["pins"].get(pin) == "output" and cell["kind"] in ("logic", "buffer", "inverter"):
                functions[(cell_type, pin)] = compile_function(text)

    base = Side(arguments.base, library, "base")
    new = Side(arguments.new, library, "new")

    # Synthesis names a register after its RTL name and the type it inferred ($_DFFE_PP_ for one with a load
    # enable, $_DFF_P_ without), so a register whose enable moved into a clock gate comes back under another
    # suffix. It is the same register, and keeps the layout's name.
    def stem(path):
        return REGISTER_SUFFIX.sub("", path)

    base_by_stem = defaultdict(list)
    for path, kind in base.kind.items():
        if kind == "flop" and path not in new.cells:
            base_by_stem[stem(path)].append(path)
    renamed = {}
    for path, kind in new.kind.items():
        if kind == "flop" and path not in base.cells and len(base_by_stem.get(stem(path), [])) == 1:
            renamed[path] = base_by_stem[stem(path)][0]
    if renamed:
        new.rename(renamed)
        print("eco patch: %d registers of the new netlist take the layout's names, such as %s -> %s"
              % ((len(renamed),) + sorted(renamed.items())[0]))

    # registers that the change removes; clock gates and macros may not go
    dropped = sorted(path for path, kind in base.kind.items()
                     if path not in new.cells and kind in ("flop", "icg", "macro", "latch"))
    wrong = [path for path in dropped if base.kind[path] != "flop"]
    if wrong:
        raise SystemExit("the new netlist lacks %d clock gates or macros of the base, such as %s" % (len(wrong), wrong[0]))

    base.evaluate(functions)
    new.evaluate(functions)

    # Base nets by signature, the one fewest gates from its registers and ports first, then the one with
    # the fewest loads. Repair has often put buffers or rebuilt gates on a released net, and the copies
    # further down arrive later.
    def rank(node):
        return (base.depth.get(node, 0), len(base.loads[node]))

    by_signature = defaultdict(list)
    for node, value in base.values.items():
        if node in base.driver:
            by_signature[value.tobytes()].append(node)
    for nodes in by_signature.values():
        nodes.sort(key=rank)

    inserted = tuple(arguments.inserted.split(","))
    # A net of the new netlist that reaches a register or port which the layout does not have cannot equal any
    # net of the layout, however rarely the two differ on random patterns (an enable that compares a widened
    # counter, say), so such nets are never matched and such sinks always count as changed.
    new_variables = set(new.variable.values()) - set(base.variable.values())
    fresh = new.depends_on(new_variables)

    base_sinks = {key: node for key, node in base.sinks().items() if not key.startswith(inserted)}
    new_sinks = {key: node for key, node in new.sinks().items() if not key.startswith(inserted)}
    gone = sorted(key for key in set(base_sinks) - set(new_sinks) if key.split("/")[0] not in dropped)
    if gone:
        raise SystemExit("the new netlist lacks %d sinks of the base, such as %s" % (len(gone), gone[0]))

    calls = []
    created_cells = {}
    created_nets = {}
    memo = {}
    counter = [0]

    def reference(node):
        source = base.driver[node]
        if source[0] == "port":
            return "{port %s}" % source[1]
        return "{pin {%s} %s}" % (escaped(source[1]), source[2])

    def new_net(node):
        counter[0] += 1
        name = "%snet_%d" % (arguments.prefix, counter[0])
        created_nets[node] = name
        calls.append("eco_net %s" % name)
        return "{new %s}" % name

    def cell_name(path):
        if path in new_sinks_cells:
            return escaped(path)
        return arguments.prefix + path.strip("_").replace(".", "_")

    new_sinks_cells = {key.split("/")[0] for key in set(new_sinks) - set(base_sinks) if "/" in key}

    def resolve(node):
        if node in memo:
            return memo[node]
        stack = [node]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            candidates = None if current in fresh else by_signature.get(new.values[current].tobytes())
            if candidates:
                memo[current] = reference(candidates[0])
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is None or source[0] == "port":
                raise SystemExit("new net %s has no driver in the base" % new.design.net_name(current))
            _, path, pin, _ = source
            cell = new.cells[path]
            kind = new.kind[path]
            if kind in ("flop", "icg", "macro", "latch"):
                if path in new_sinks_cells:
                    memo[current] = new_net(current)
                    stack.pop()
                    continue
                raise SystemExit("register output %s/%s differs from the base" % (path, pin))
            inputs = [nodes[0] for name, nodes in cell.pins.items()
                      if library.direction(cell.type, name) == "input"]
            unresolved = [item for item in inputs if item not in memo]
            if unresolved:
                stack.extend(unresolved)
                continue
            stack.pop()
            name = cell_name(path)
            created_cells[path] = {"name": name, "master": cell.type, "kind": kind}
            calls.append("eco_cell {%s} %s" % (name, cell.type))
            for pin_name, nodes in cell.pins.items():
                if library.direction(cell.type, pin_name) == "output":
                    net = new_net(nodes[0])
                    memo[nodes[0]] = net
                    calls.append("eco_connect {%s} %s %s" % (name, pin_name, net))
            for pin_name, nodes in cell.pins.items():
                if library.direction(cell.type, pin_name) == "input":
                    calls.append("eco_connect {%s} %s %s" % (name, pin_name, memo[nodes[0]]))
        return memo[node]

    # changed sinks of the base
    changed = []
    for key, node in sorted(new_sinks.items()):
        if key not in base_sinks:
            continue
        old = base_sinks[key]
        if node not in fresh and base.values[old].tobytes() == new.values[node].tobytes():
            continue
        changed.append(key)

    # new registers and clock gates
    added = []
    for path in sorted(new_sinks_cells):
        cell = new.cells[path]
        kind = new.kind[path]
        master = cell.type
        if kind == "flop":
            if not SCAN_TWIN.match(master):
                raise SystemExit("new register %s is a %s, which has no scan twin" % (path, master))
            master = SCAN_TWIN.sub(r"SDF\1\2_", master)
        elif kind != "icg":
            raise SystemExit("new sink %s is a %s, which the patch cannot add" % (path, kind))
        added.append({"name": path, "master": master, "kind": kind})
        calls.append("eco_cell {%s} %s" % (escaped(path), master))
        for pin_name, nodes in cell.pins.items():
            if library.direction(cell.type, pin_name) == "output":
                node = nodes[0]
                net = memo[node] if node in memo else new_net(node)
                memo[node] = net
                calls.append("eco_connect {%s} %s %s" % (escaped(path), pin_name, net))
        clock_pin = "CLK"
        clock_source = new.driver[cell.pins[clock_pin][0]]
        if clock_source[0] == "port":
            calls.append("eco_clock {%s} %s {port %s}" % (escaped(path), clock_pin, clock_source[1]))
        else:
            source_path = clock_source[1]
            if new.kind[source_path] != "icg":
                raise SystemExit("%s is clocked through %s, which is not a clock gate" % (path, source_path))
            calls.append("eco_clock {%s} %s {gate {%s}}" % (escaped(path), clock_pin, escaped(source_path)))
        calls.append("eco_scan_enable {%s} SE" % escaped(path))

    # new register and gate inputs, then changed sinks
    for item in added:
        path = item["name"]
        pin = "D" if item["kind"] == "flop" else "ENA"
        calls.append("eco_connect {%s} %s %s" % (escaped(path), pin, resolve(new.cells[path].pins[pin][0])))
    reconnected = []
    for key in changed:
        if "/" not in key:
            raise SystemExit("output port %s changed, which a layout patch cannot follow" % key)
        path, pin = key.split("/", 1)
        index = 0
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            pin, index = match.group(1), int(match.group(2))
        target = resolve(new_sinks[key])
        calls.append("eco_reconnect {%s} %s %d %s" % (escaped(path), pin, index, target))
        reconnected.append(key)

    # sweep: base gates that drive nothing once the changed sinks have moved
    load_count = {node: len(items) for node, items in base.loads.items()}
    for key in changed:
        load_count[base_sinks[key]] -= 1
    for path in dropped:
        for pin, nodes in base.cells[path].pins.items():
            if library.direction(base.cells[path].type, pin) == "input" and pin in ("D", "SE"):
                load_count[nodes[0]] -= 1
    used_base = set()
    for call in calls:
        for match in re.finditer(r"\{pin \{([^}]*)\} (\w+)\}|\{port ([^}]*)\}", call):
            used_base.add(match.group(0))
    driven_by = defaultdict(list)
    for node, source in base.driver.items():
        if source[0] == "cell":
            driven_by[source[1]].append(node)
    for text in used_base:
        match = re.match(r"\{pin \{([^}]*)\} (\w+)\}", text)
        if match:
            path = match.group(1).replace("\\[", "[").replace("\\]", "]")
            for node in driven_by[path]:
                if base.driver[node][2] == match.group(2):
                    load_count[node] = load_count.get(node, 0) + 1
    removed = []
    queue = [path for path in base.cells if base.kind[path] in ("logic", "buffer", "inverter")]
    removed_set = set()
    while queue:
        path = queue.pop()
        if path in removed_set or base.kind[path] not in ("logic", "buffer", "inverter"):
            continue
        outputs = driven_by[path]
        if not outputs or any(load_count.get(node, 0) > 0 for node in outputs):
            continue
        removed_set.add(path)
        removed.append(path)
        cell = base.cells[path]
        for pin, nodes in cell.pins.items():
            if library.direction(cell.type, pin) == "input":
                node = nodes[0]
                load_count[node] -= 1
                source = base.driver.get(node)
                if load_count[node] == 0 and source and source[0] == "cell":
                    queue.append(source[1])
    # only gates that the patch made dead: a base gate that drove nothing before stays
    before = {path for path in base.cells if base.kind[path] in ("logic", "buffer", "inverter")
              and driven_by[path] and all(len(base.loads[node]) == 0 for node in driven_by[path])}
    removed = [path for path in removed if path not in before]
    for path in removed:
        calls.append("eco_remove {%s}" % escaped(path))
    # A removed register leaves its scan chain: the link after it takes its scan input. Its other loads are
    # gone by now, which the ECO stage checks.
    for path in dropped:
        calls.append("eco_remove_register {%s}" % escaped(path))

    header = ["# Netlist patch of the ECO, generated by scripts/eco_patch.py from", "#   base %s" % arguments.base,
              "#   new  %s" % arguments.new, "# Do not edit."]
    Path(arguments.tcl).write_text("\n".join(header + calls) + "\n")

    summary = {
        "base": arguments.base,
        "new": arguments.new,
        "sinks_changed": reconnected,
        "registers_added": [item["name"] for item in added if item["kind"] == "flop"],
        "clock_gates_added": [item["name"] for item in added if item["kind"] == "icg"],
        "gates_added": sorted(item["name"] for item in created_cells.values()),
        "gates_added_by_master": count_by(created_cells.values()),
        "cells_removed": sorted(removed),
        "registers_removed": dropped,
        "registers_renamed": dict(sorted(renamed.items())),
        "cells_removed_by_master": count_masters(base, removed),
        "nets_added": len(created_nets),
    }
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print("eco patch: %d sinks changed, %d registers and %d clock gates added, %d gates added, %d cells and %d "
          "registers removed" % (len(reconnected), len(summary["registers_added"]), len(summary["clock_gates_added"]),
                                 len(created_cells), len(removed), len(dropped)))
    changed_registers = sorted({key.split("/")[0] for key in reconnected})
    for path in changed_registers[:40]:
        print("eco patch: changed %s" % path)
    if len(changed_registers) > 40:
        print("eco patch: ... %d more" % (len(changed_registers) - 40))


def count_by(cells):
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["master"]] += 1
    return dict(sorted(counts.items()))


def count_masters(side, paths):
    counts = defaultdict(int)
    for path in paths:
        counts[side.cells[path].type] += 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    main()
