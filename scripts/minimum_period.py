#!/usr/bin/env python3
"""Holds a clock's minimum period in a block timing model to the period that the chip runs it at."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"1ps": 1.0, "1ns": 1000.0}


def group_body(text, start):
    """The text between the brace that opens at or after start and the brace that closes it."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="the block's timing model")
    parser.add_argument("--clock", required=True, help="clock pin")
    parser.add_argument("--period", type=float, required=True, help="period in ps that the model must allow")
    options = parser.parse_args()

    path = Path(options.liberty)
    if not path.is_file():
        print(f"minimum_period: FAIL: {path} is missing")
        return 1
    text = path.read_text()
    unit = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS:
        print(f"minimum_period: FAIL: {path} gives no time unit that is read here")
        return 1
    scale = UNITS[unit.group(1)]

    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(options.clock), text)
    if not pin:
        print(f"minimum_period: FAIL: {path} has no pin {options.clock}")
        return 1
    body = group_body(text, pin.end())

    # every minimum_period arc of the pin, rise and fall
    values = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.end())
        if not re.search(r"timing_type\s*:\s*minimum_period\s*;", arc):
            continue
        for table in re.findall(r'values\s*\(\s*"([^"]*)"\s*\)', arc):
            values += [float(value) * scale for value in table.split(",")]
    if not values:
        print(f"minimum_period: FAIL: pin {options.clock} of {path} has no minimum_period arc")
        return 1

    worst = max(values)
    verdict = "PASS" if worst <= options.period else "FAIL"
    print(f"minimum_period: {verdict}: minimum period of {options.clock} is {worst:.1f} ps in {path.name}, "
          f"at most {options.period:.1f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
