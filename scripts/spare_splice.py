#!/usr/bin/env python3
"""Splices the spare tie nets' wiring from the scratch route into the placed DEF of release 1.4."""

import argparse
import re
import sys
from pathlib import Path


def nets_of(text, path):
    """Each net's statement in the NETS section, by name, and the section's bounds."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_splice: FAIL: {path} has no NETS section")
    statements = re.findall(r"^    - (\S+) .*?;\n", match.group(2), re.M | re.S)
    bodies = re.findall(r"^    - \S+ .*?;\n", match.group(2), re.M | re.S)
    if len(bodies) != int(match.group(1)) or "".join(bodies) != match.group(2):
        sys.exit(f"spare_splice: FAIL: {path}: {len(bodies)} net statements read of {match.group(1)}")
    return dict(zip(statements, bodies)), match.span(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    return match.group(0) if match else None


def connections(statement):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF with the spares placed and tie nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the tie nets routed")
    parser.add_argument("--reference", required=True, help="final DEF of release 1.3")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--layers", default="M1 M2 M3", help="layers that the tie nets' wiring may use")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    placed_text = Path(args.placed).read_text()
    placed, span = nets_of(placed_text, args.placed)
    routed, _ = nets_of(Path(args.routed).read_text(), args.routed)
    reference_text = Path(args.reference).read_text()
    reference, _ = nets_of(reference_text, args.reference)
    failures = []

    # tie nets: routed, on the allowed layers, with the placed DEF's pins
    allowed = set(args.layers.split())
    ties = [name for name in placed if name.startswith(args.prefix)]
    used = set()
    for name in ties:
        statement = routed.get(name)
        if statement is not None:
            # the wider spacing of the scratch route is not kept; the wires have the default width
            statement = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", statement)
        if statement is None or "+ ROUTED" not in statement:
            failures.append(f"tie net {name} is not routed")
            continue
        if connections(statement) != connections(placed[name]):
            failures.append(f"tie net {name} has other pins in the routed DEF")
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        used |= layers
        if not layers <= allowed:
            failures.append(f"tie net {name} uses {' '.join(sorted(layers - allowed))}")
        placed[name] = statement

    # every other net as release 1.3 has it
    others = [name for name in placed if not name.startswith(args.prefix)]
    changed = [name for name in others if reference.get(name) != placed[name]]
    gone = [name for name in reference if name not in placed]
    if changed or gone:
        failures.append(f"{len(changed)} nets differ from release 1.3 and {len(gone)} are gone, such as "
                        f"{(changed + gone)[0]}")
    same_special = section(placed_text, "SPECIALNETS") == section(reference_text, "SPECIALNETS")
    if not same_special:
        failures.append("the special nets differ from release 1.3")

    report = [
        f"tie nets routed: {len(ties)}, on {' '.join(sorted(used))}",
        f"other nets: {len(others)}, {len(changed)} differ from release 1.3 and {len(gone)} are gone",
        f"special nets (supplies) equal to release 1.3: {'yes' if same_special else 'no'}",
    ]
    Path(args.report).write_text("\n".join(report + [f"FAIL: {text}" for text in failures]) + "\n")
    print("\n".join(report))
    if failures:
        for text in failures:
            print(f"spare_splice: FAIL: {text}")
        sys.exit(1)
    Path(args.output).write_text(placed_text[:span[0]] + "".join(placed.values()) + placed_text[span[1]:])


if __name__ == "__main__":
    main()
