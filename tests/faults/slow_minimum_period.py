#!/usr/bin/env python3
"""Deliberate test bug: the clock pin's minimum_period arc of a timing model made slower, as a slow path would."""

import argparse
import re
from pathlib import Path

import edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model, changed in place")
    parser.add_argument("period", type=float, help="minimum period to write, in the model's time unit")
    parser.add_argument("--clock", default="clk")
    options = parser.parse_args()

    text = Path(options.liberty).read_text()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(options.clock), text)
    if not pin:
        raise SystemExit(f"no pin {options.clock} in {options.liberty}")
    arc = re.compile(r'(timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*")[^"]*("\s*\).*?values\s*\(\s*")[^"]*(")',
                     re.S)
    changed, count = arc.subn(lambda m: m.group(1) + f"{options.period}" + m.group(2) + f"{options.period}" + m.group(3),
                              text[pin.end():], count=1)
    if not count:
        raise SystemExit(f"pin {options.clock} has no minimum_period arc")
    edit.replace_file(options.liberty, text[:pin.end()] + changed)


if __name__ == "__main__":
    main()
