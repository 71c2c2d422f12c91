#!/usr/bin/env python3
"""Parse reStructuredText files with docutils and fail on any warning or error.

Besides the parser's own messages, two misreadings that docutils passes in silence are reported: a field list
whose fields are all options of a known directive, which is what is left when a directive line is lost, and a
section underline inside a paragraph, where the blank line above a title is missing.
"""

import argparse
import re
import sys

import docutils.core
import docutils.nodes
from docutils.parsers.rst import directives

UNDERLINE = re.compile(r"^([=\-~^\"'`#*+:.])\1{3,}\s*$")
MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<kind>[A-Z]+)/(?P<level>\d)\) (?P<text>.*)")
SETTINGS = {
    "report_level": 2,
    "halt_level": 5,
    "syntax_highlight": "none",
}


class MessageStream:
    """Keeps each message that the parser writes, one write a message."""

    def __init__(self):
        self.messages = []

    def write(self, text):
        if text.strip():
            self.messages.append(text)

    def flush(self):
        pass


def directive_options():
    names = set()
    for module_name, class_name in directives._directive_registry.values():
        module = __import__("docutils.parsers.rst.directives." + module_name, fromlist=[class_name])
        names.update((getattr(getattr(module, class_name), "option_spec", None) or {}).keys())
    return names


def find(node, condition=None):
    search = getattr(node, "findall", None) or node.traverse
    return list(search(condition))


def node_line(node):
    for candidate in find(node):
        if candidate.line:
            return candidate.line
    while node is not None:
        if node.line:
            return node.line
        node = node.parent
    return 0


def stray_options(document, option_names):
    found = []
    for field_list in find(document, docutils.nodes.field_list):
        names = [field[0].astext() for field in find(field_list, docutils.nodes.field)]
        if names and all(name in option_names for name in names):
            found.append((node_line(field_list), "directive options outside a directive: %s (directive line "
                          "missing?)" % ", ".join(names)))
    return found


def stray_underlines(document):
    found = []
    for paragraph in find(document, docutils.nodes.paragraph):
        for offset, line in enumerate(paragraph.rawsource.splitlines()):
            if UNDERLINE.match(line):
                found.append(((paragraph.line or 0) + offset, "section underline inside a paragraph (blank line "
                              "missing above the title?)"))
    return found


def check(path, option_names):
    """Each problem of one file as (line, kind, text)."""
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        return [(0, "ERROR", "cannot be read: %s" % error)]

    stream = MessageStream()
    settings = dict(SETTINGS, warning_stream=stream)
    try:
        document = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:  # a parser crash must fail the file, whatever it raised
        return [(0, "ERROR", "docutils stopped: %s: %s" % (type(error).__name__, error))]

    problems = []
    for message in stream.messages:
        match = MESSAGE.match(message)
        if match:
            problems.append((int(match.group("line") or 0), match.group("kind"), match.group("text").strip()))
        else:
            problems.append((0, "ERROR", message.strip().splitlines()[0]))
    problems += [(line, "ERROR", text) for line, text in stray_options(document, option_names)]
    problems += [(line, "ERROR", text) for line, text in stray_underlines(document)]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="reStructuredText files")
    options = parser.parse_args()

    if not options.files:
        print("rst_check: FAIL: no file given")
        return 1
    option_names = directive_options()

    failed = 0
    for path in options.files:
        problems = check(path, option_names)
        for line, kind, text in sorted(problems, key=lambda problem: problem[0]):
            print("%s:%s: %s: %s" % (path, line or "-", kind, text))
        failed += bool(problems)
    if failed:
        print("rst_check: FAIL: %d of %d files with warnings or errors" % (failed, len(options.files)))
        return 1
    print("rst_check: PASS: %d files without a warning" % len(options.files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
