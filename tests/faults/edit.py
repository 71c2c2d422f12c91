"""Helpers of the fault scripts: cell instances of a flat netlist, and files replaced whole."""

import os
import re
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class Instance:
    def __init__(self, match):
        self.match = match
        self.type = match.group(1)
        self.name = match.group(2)
        self.plain = self.name.lstrip("\\")
        self.pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(match.group(3))}


def instances(text):
    """Kit cells of a flat netlist, in file order."""
    return [Instance(m) for m in INSTANCE.finditer(text) if KIT_CELL.search(m.group(1))]


def with_pins(instance, changes):
    """The instance's text with some pins connected to other nets."""
    body = instance.match.group(3)
    for pin, net in changes.items():
        body, count = re.subn(r"(\.%s\s*\()\s*.*?\s*(\)\s*(?:,|$))" % pin, lambda m: m.group(1) + net + m.group(2),
                              body, count=1, flags=re.S)
        if count != 1:
            raise SystemExit("%s has no pin %s" % (instance.plain, pin))
    match = instance.match
    start = match.start(3) - match.start()
    end = match.end(3) - match.start()
    return match.group(0)[:start] + body + match.group(0)[end:]


def rewrite(text, edits):
    """The text with whole instances replaced, edits being (instance, new text) pairs."""
    pieces = []
    position = 0
    for instance, new in sorted(edits, key=lambda edit: edit[0].match.start()):
        pieces.append(text[position:instance.match.start()])
        pieces.append(new)
        position = instance.match.end()
    pieces.append(text[position:])
    return "".join(pieces)


def replace_file(path, text):
    # A new file, not an overwrite, so that a copy sharing the original's blocks is left alone.
    path = Path(path)
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
