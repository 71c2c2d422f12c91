#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, without the named output ports and pinless cells."""

import argparse
import re
import sys


def module_header(text, top):
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"copy_netlist: no module {top}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--remove-pinless", action="append", default=[], metavar="CELL")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = module_header(text, args.top)
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"copy_netlist: module {args.top} has no end")
    before, body, after = text[:header.start()], text[header.start():end], text[end:]

    # output ports
    for port in args.remove_port:
        name = re.escape(port)
        header = module_header(body, args.top)
        ports = [entry.strip() for entry in header.group(1).split(",")]
        if port not in ports:
            sys.exit(f"copy_netlist: {args.top} has no port {port}")
        ports.remove(port)
        body = body[:header.start()] + "module %s (%s);" % (args.top, ",\n    ".join(ports)) + body[header.end():]

        body, count = re.subn(r"^[ \t]*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % name, "", body, flags=re.M)
        if count != 1:
            sys.exit(f"copy_netlist: {port} is not declared once as an output")

        # The port may only be driven by assignments, so that nothing but its own bits goes with it.
        body, count = re.subn(r"^[ \t]*assign\s+%s(\s*\[\d+\])?\s*=[^;]*;\n" % name, "", body, flags=re.M)
        if re.search(r"(?<![\w$\\.])%s(?![\w$])" % name, body):
            sys.exit(f"copy_netlist: {port} is still connected after {count} assignments were removed")
        print(f"copy_netlist: port {port} removed with {count} assignments")

    # Tap cells have neither pins nor a Liberty model. Any instance of them that has a connection is an error.
    for cell in args.remove_pinless:
        body, count = re.subn(r"^[ \t]*%s\s+\S+\s*\(\s*\);\n" % re.escape(cell), "", body, flags=re.M)
        if re.search(r"^[ \t]*%s\s" % re.escape(cell), body, flags=re.M):
            sys.exit(f"copy_netlist: an instance of {cell} has connections")
        print(f"copy_netlist: {count} instances of {cell} removed")

    open(args.copy, "w").write(before + body + after)


if __name__ == "__main__":
    main()
