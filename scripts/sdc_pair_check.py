#!/usr/bin/env python3
"""Line by line comparison of the 900 MHz grade's constraints with release 1.0's.

Each SDC file of the grade's folder is read against the file of the same name in the base folder. The two may
differ only in the title comment on line 1, in the period of the create_clock line of clk and in the numeric
bound of set_max_delay lines, the rest of those lines being equal. Any other difference fails, and so do a
missing or unreadable file, a different line count and a pair of folders without a file to compare.
"""

import argparse
import os
import re
import sys

# the value in group 2 may change, groups 1 and 3 must not
ALLOWED = (
    ("clk period", re.compile(r"^(create_clock\s+-name\s+clk\s+-period\s+)(\S+)(\s.*)?$", re.S)),
    ("crossing bound", re.compile(r"^(set_max_delay\s+)(\S+)(\s.*)?$", re.S)),
)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def allowed_change(index, base, grade):
    """The kind of change between two differing lines, or None when it is not allowed."""
    if index == 0 and base.startswith("#") and grade.startswith("#"):
        return "title"
    for kind, pattern in ALLOWED:
        base_match, grade_match = pattern.match(base), pattern.match(grade)
        if not base_match or not grade_match:
            continue
        if base_match.group(1) != grade_match.group(1) or base_match.group(3) != grade_match.group(3):
            return None
        if number(base_match.group(2)) is None or number(grade_match.group(2)) is None:
            return None
        return "%s %s -> %s" % (kind, base_match.group(2), grade_match.group(2))
    return None


def read_lines(path):
    with open(path, encoding="utf-8") as source:
        return source.read().splitlines(keepends=True)


def compare(base_path, grade_path):
    """Print the differences of one pair; True when they are all allowed."""
    try:
        base, grade = read_lines(base_path), read_lines(grade_path)
    except (OSError, UnicodeDecodeError) as error:
        print("sdc_pair_check: FAIL: cannot read %s" % error)
        return False
    if len(base) != len(grade):
        print("sdc_pair_check: FAIL: %s has %d lines and %s has %d" % (base_path, len(base), grade_path, len(grade)))
        return False

    good = True
    changes = []
    for index, (base_line, grade_line) in enumerate(zip(base, grade)):
        if base_line == grade_line:
            continue
        change = allowed_change(index, base_line, grade_line)
        if change:
            changes.append("line %d %s" % (index + 1, change))
            continue
        print("sdc_pair_check: FAIL: line %d differs:" % (index + 1))
        print("  %s: %s" % (base_path, base_line.rstrip("\n")))
        print("  %s: %s" % (grade_path, grade_line.rstrip("\n")))
        good = False
    for change in changes:
        print("sdc_pair_check: %s: %s" % (grade_path, change))
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="constraints", help="folder of release 1.0's SDC files")
    parser.add_argument("--grade", default="constraints/g900", help="folder of the grade's SDC files")
    options = parser.parse_args()

    names = set()
    for folder in (options.base, options.grade):
        try:
            names.update(name for name in os.listdir(folder)
                         if name.endswith(".sdc") and os.path.isfile(os.path.join(folder, name)))
        except OSError as error:
            print("sdc_pair_check: FAIL: cannot list %s: %s" % (folder, error))
            return 1
    if not names:
        print("sdc_pair_check: FAIL: no pair to compare in %s and %s" % (options.base, options.grade))
        return 1

    failed = 0
    for name in sorted(names):
        base_path, grade_path = os.path.join(options.base, name), os.path.join(options.grade, name)
        missing = [path for path in (base_path, grade_path) if not os.path.isfile(path)]
        if missing:
            print("sdc_pair_check: FAIL: %s has no pair: no file %s" % (name, missing[0]))
            failed += 1
        elif not compare(base_path, grade_path):
            failed += 1
    if failed:
        print("sdc_pair_check: FAIL: %d of %d pairs differ in more than title, clk period and bounds"
              % (failed, len(names)))
        return 1
    print("sdc_pair_check: PASS: %d pairs differ only in title, clk period and bounds" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
