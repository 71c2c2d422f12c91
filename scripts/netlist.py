"""Structural Verilog and DEF readers for the netlist checks."""

import gzip
import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Tokens

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | (?P<esc>\\\S+)
  | (?P<num>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<id>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<str>"[^"]*")
  | (?P<punct>.)
""", re.S | re.X)

KEYWORDS_SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "function", "task", "generate",
             "case", "if", "for", "begin"}


def tokenize(text):
    tokens = []
    append = tokens.append
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "esc":
            append(("id", value[1:]))
        elif kind == "num":
            append(("num", value.replace(" ", "")))
        else:
            append((kind, value))
    append(("eof", ""))
    return tokens


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    if "'" not in text:
        value = int(text)
        return [c for c in format(value, "032b")]
    size_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["z" if digit == "?" else digit] * per_digit)
            else:
                bits.extend(format(int(digit, 16), "0%db" % per_digit))
    if size_text:
        size = int(size_text)
        if len(bits) < size:
            fill = bits[0] if bits and bits[0] in "xz" else "0"
            bits = [fill] * (size - len(bits)) + bits
        bits = bits[len(bits) - size:]
    return bits


# Parsed module

@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.source, value, token[1]))
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            kind, value = self.next()
            if kind == "eof":
                raise NetlistError("%s: unbalanced '%s'" % (self.source, opening))
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while True:
            kind, value = self.next()
            if kind == "eof" or value == ";":
                return

    def constant_expression(self):
        kind, value = self.next()
        if kind != "num":
            raise NetlistError("%s: only constant ranges are read, found '%s'" % (self.source, value))
        return int(value.split("'")[-1].lstrip("sSdD")) if "'" in value else int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = self.constant_expression()
        self.expect(":")
        lsb = self.constant_expression()
        self.expect("]")
        return (msb, lsb)

    def expression(self):
        """An expression as a list of terms: ('bit', name, index), ('all', name), ('part', name, msb, lsb),
        ('const', bits) or ('repeat', count, terms)."""
        kind, value = self.peek()
        if value == "{":
            self.next()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.constant_expression()
                inner = self.expression()
                self.expect("}")
                return [("repeat", count, inner)]
            terms = self.expression()
            while self.peek()[1] == ",":
                self.next()
                terms = terms + self.expression()
            self.expect("}")
            return terms
        if kind == "num":
            self.next()
            return [("const", constant_bits(value))]
        if kind == "id":
            self.next()
            if self.peek()[1] == "[":
                self.next()
                first = self.constant_expression()
                if self.peek()[1] == ":":
                    self.next()
                    second = self.constant_expression()
                    self.expect("]")
                    return [("part", value, first, second)]
                self.expect("]")
                return [("bit", value, first)]
            return [("all", value)]
        raise NetlistError("%s: cannot read expression at '%s'" % (self.source, value))

    def declaration(self, module, keyword):
        direction = keyword if keyword in ("input", "output", "inout") else None
        while self.peek()[1] in DECLARATIONS or self.peek()[1] in ("signed", "unsigned", "wire", "reg", "logic"):
            self.next()
        declared_range = self.range()
        names = []
        while True:
            kind, name = self.next()
            if kind != "id":
                raise NetlistError("%s: bad declaration near '%s'" % (self.source, name))
            names.append(name)
            if self.peek()[1] == "=":
                self.next()
                rhs = self.expression()
                module.assigns.append(([("all", name)], rhs))
            if self.peek()[1] == ",":
                following = self.peek(1)[1]
                if following in ("input", "output", "inout"):
                    break
                self.next()
                continue
            break
        for name in names:
            if declared_range is not None or name not in module.ranges:
                module.ranges[name] = declared_range
            if direction:
                module.directions[name] = direction
        return names

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.next()
            self.skip_balanced("(", ")")
        while True:
            kind, name = self.next()
            if kind != "id":
                raise NetlistError("%s: bad instance of %s near '%s'" % (self.source, cell, name))
            if self.peek()[1] == "[":
                raise NetlistError("%s: instance arrays are not read (%s)" % (self.source, name))
            self.expect("(")
            connections = []
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.next()
                    pin = self.next()[1]
                    self.expect("(")
                    expression = None if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                    connections.append((pin, expression))
                else:
                    connections.append((position, self.expression()))
                position += 1
                if self.peek()[1] == ",":
                    self.next()
            self.expect(")")
            module.instances.append((cell, name, connections))
            if self.peek()[1] == ",":
                self.next()
                continue
            self.expect(";")
            return

    def module(self):
        self.expect("module")
        module = Module(self.next()[1])
        if self.peek()[1] == "#":
            self.next()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                keyword = self.peek()[1]
                if keyword in ("input", "output", "inout"):
                    self.next()
                    module.ports.extend(self.declaration(module, keyword))
                else:
                    kind, name = self.next()
                    if kind == "id":
                        module.ports.append(name)
                if self.peek()[1] == ",":
                    self.next()
            self.expect(")")
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "eof":
                raise NetlistError("%s: module %s has no endmodule" % (self.source, module.name))
            if value == "endmodule":
                self.next()
                return module
            if value in DECLARATIONS:
                self.next()
                self.declaration(module, value)
                self.expect(";")
            elif value == "assign":
                self.next()
                while True:
                    lhs = self.expression()
                    self.expect("=")
                    rhs = self.expression()
                    module.assigns.append((lhs, rhs))
                    if self.peek()[1] == ",":
                        self.next()
                        continue
                    break
                self.expect(";")
            elif value in KEYWORDS_SKIPPED:
                self.skip_statement()
            elif value == "specify":
                while self.next()[1] != "endspecify":
                    pass
            elif value in BEHAVIOUR:
                raise NetlistError("%s: module %s is not a structural netlist ('%s')"
                                   % (self.source, module.name, value))
            elif kind == "id":
                self.next()
                self.instance(module, value)
            elif value == ";":
                self.next()
            else:
                raise NetlistError("%s: unexpected '%s' in module %s" % (self.source, value, module.name))

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            value = self.peek()[1]
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "`timescale" or value.startswith("`"):
                self.skip_statement()
            else:
                self.next()
        return found


# Flattened design

@dataclass
class Cell:
    path: str
    type: str
    pins: dict


@dataclass
class Design:
    top: str
    ports: dict
    port_order: list
    cells: list
    net_names: list
    constants: dict

    def net_name(self, net):
        return self.net_names[net]


CONSTANT_NAMES = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


class Flattener:
    def __init__(self, modules, separator):
        self.modules = modules
        self.separator = separator
        self.parent = []
        self.names = []
        self.keys = {}
        self.cells = []
        self.constants = {}
        for bit in "01xz":
            self.constants[bit] = self.node(("<const>", bit), CONSTANT_NAMES[bit])
        self.constant_nodes = set(self.constants.values())

    def node(self, key, name):
        found = self.keys.get(key)
        if found is None:
            found = len(self.parent)
            self.keys[key] = found
            self.parent.append(found)
            self.names.append(name)
        return found

    def find(self, node):
        parent = self.parent
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and outer scopes keep their names
        if first in self.constant_nodes or (second not in self.constant_nodes and first < second):
            self.parent[second] = first
        else:
            self.parent[first] = second

    def bits_of(self, module, scope, name):
        declared = module.ranges.get(name)
        if declared is None:
            return [None]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bit_node(self, scope, name, index):
        label = name if index is None else "%s[%d]" % (name, index)
        full = scope + label if scope else label
        return self.node((scope, name, index), full)

    def expand(self, module, scope, terms):
        nodes = []
        for term in terms:
            kind = term[0]
            if kind == "const":
                nodes.extend(self.constants[bit] for bit in term[1])
            elif kind == "bit":
                nodes.append(self.bit_node(scope, term[1], term[2]))
            elif kind == "all":
                nodes.extend(self.bit_node(scope, term[1], index) for index in self.bits_of(module, scope, term[1]))
            elif kind == "part":
                msb, lsb = term[2], term[3]
                step = -1 if msb >= lsb else 1
                nodes.extend(self.bit_node(scope, term[1], index) for index in range(msb, lsb + step, step))
            elif kind == "repeat":
                inner = self.expand(module, scope, term[2])
                nodes.extend(inner * term[1])
        return nodes

    def connect(self, formal, actual):
        # right-aligned, as Verilog does for ports and assignments of unequal width
        count = min(len(formal), len(actual))
        for offset in range(1, count + 1):
            self.union(formal[-offset], actual[-offset])

    def elaborate(self, module, scope, depth=0):
        if depth > 64:
            raise NetlistError("module %s instantiates itself" % module.name)
        for lhs, rhs in module.assigns:
            self.connect(self.expand(module, scope, lhs), self.expand(module, scope, rhs))
        for cell, name, connections in module.instances:
            path = scope + name
            child = self.modules.get(cell)
            if child is not None:
                child_scope = path + self.separator
                for pin, expression in connections:
                    if expression is None:
                        continue
                    if isinstance(pin, int):
                        if pin >= len(child.ports):
                            raise NetlistError("instance %s has more connections than %s has ports" % (path, cell))
                        pin = child.ports[pin]
                    formal = [self.bit_node(child_scope, pin, index) for index in self.bits_of(child, child_scope, pin)]
                    self.connect(formal, self.expand(module, scope, expression))
                self.elaborate(child, child_scope, depth + 1)
            else:
                pins = {}
                for pin, expression in connections:
                    pins[pin] = [] if expression is None else self.expand(module, scope, expression)
                self.cells.append(Cell(path, cell, pins))


def read_verilog(paths, top=None, separator="."):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        parser = Parser(tokenize(text), str(path))
        modules.update(parser.modules())
    if not modules:
        raise NetlistError("no module in %s" % ", ".join(str(path) for path in paths))
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError("cannot tell the top module among %s; name it" % ", ".join(sorted(tops)))
        top = tops[0]
    if top not in modules:
        raise NetlistError("top module %s is not in the netlist" % top)
    flattener = Flattener(modules, separator)
    module = modules[top]
    ports = {}
    for name in module.ports:
        if name not in module.directions:
            raise NetlistError("port %s of %s has no direction" % (name, top))
        nodes = [flattener.bit_node("", name, index) for index in flattener.bits_of(module, "", name)]
        ports[name] = (module.directions[name], nodes)
    flattener.elaborate(module, "")
    find = flattener.find
    for cell in flattener.cells:
        cell.pins = {pin: [find(node) for node in nodes] for pin, nodes in cell.pins.items()}
    ports = {name: (direction, [find(node) for node in nodes]) for name, (direction, nodes) in ports.items()}
    constants = {find(node): bit for bit, node in flattener.constants.items()}
    return Design(top, ports, list(module.ports), flattener.cells, flattener.names, constants)


# DEF

def read_def_components(path):
    """Instance name and cell of every component of a DEF."""
    components = []
    inside = False
    declared = None
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("COMPONENTS"):
                    inside = True
                    declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                if len(components) != declared:
                    raise NetlistError("%s declares %d components and lists %d" % (path, declared, len(components)))
                return components
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) >= 3 and fields[0] == "-":
                components.append((fields[1].replace("\\", ""), fields[2]))
    raise NetlistError("%s has no complete COMPONENTS section" % path)


# Plain names

ESCAPED = re.compile(r"\\(\S+)(?=\s)")
IDENTIFIER = re.compile(r"(?<![\\\w$])[A-Za-z_][\w$]*")


def plain_names(text):
    """The netlist with every escaped identifier replaced by a plain one, for tools that mangle escapes."""
    taken = set(IDENTIFIER.findall(ESCAPED.sub(" ", text)))
    mapping = {}

    def replace(match):
        name = match.group(1)
        plain = mapping.get(name)
        if plain is None:
            base = re.sub(r"\W", "_", name)
            if not re.match(r"[A-Za-z_]", base):
                base = "n_" + base
            plain = base
            count = 0
            while plain in taken:
                count += 1
                plain = "%s_%d" % (base, count)
            taken.add(plain)
            mapping[name] = plain
        return plain

    return ESCAPED.sub(replace, text), mapping
