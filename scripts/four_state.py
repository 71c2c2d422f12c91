#!/usr/bin/env python3
"""Four-state simulation: no control output is unknown once both resets have acted."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import cell_models
import liberty
import project

ROOT = project.ROOT
SIM4 = ROOT / "tools" / "sim4.sh"
BENCH = ROOT / "scripts" / "four_state_tb.sv"
PROGRESS_MARKS = ("warps 0 and 1 completed", "warp 2 completed after the core reset",
              "warp 3 completed after the ring reset")


def main():
    setup = project.load()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
    parser.add_argument("--out", help="work folder (default build/checks/four_state/rtl or FOLDER_NETLIST)")
    options = parser.parse_args()

    name = "rtl"
    if options.netlist:
        name = "%s_%s" % (Path(os.path.abspath(options.netlist)).parent.name, Path(options.netlist).stem)
    work = Path(os.path.abspath(options.out or ROOT / "build" / "checks" / "four_state" / name))
    work.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models.build(liberty.kit_files(macros=()), work / "cells.v")
        if options.netlist:
            design = [os.path.abspath(options.netlist)] + setup.macro_models
        else:
            design = setup.rtl_with_models()
        absent = project.missing(design)
        if absent or not design:
            raise RuntimeError("missing input: %s" % (", ".join(absent) or "no design file"))
        lines = ["+incdir+%s" % folder for folder in setup.include_dirs]
        lines += [str(models)] + design + [str(BENCH)]
        (work / "files.f").write_text("\n".join(lines) + "\n")
        log = work / "four_state.log"
        result = subprocess.run([str(SIM4), str(work / "files.f"), "four_state_tb", str(log)], cwd=ROOT,
                                capture_output=True, text=True)
        text = log.read_text() if log.is_file() else ""
    except (OSError, ValueError, RuntimeError) as error:
        print("four_state: FAIL: %s" % error)
        return 1

    for line in text.splitlines():
        if line.startswith("four-state:"):
            print("four_state: %s" % line[len("four-state:"):].strip())
    summary = re.search(r"^FOUR-STATE checked (\d+) cycles, (\d+) with an unknown control output", text, re.M)
    missing = [mark for mark in PROGRESS_MARKS if mark not in text]
    if summary:
        print("four_state: %s cycles checked, %s with an unknown control output" % summary.groups())
    if missing:
        print("four_state: the stimulus did not reach: %s" % "; ".join(missing))
    if not summary:
        reason = "the simulation ended before its summary"
    elif int(summary.group(2)) != 0:
        reason = "a control output was unknown in %s of %s cycles" % (summary.group(2), summary.group(1))
    elif missing or int(summary.group(1)) == 0:
        reason = "the stimulus did not run to its end"
    elif result.returncode != 0:
        reason = "the simulation reported an error"
    else:
        reason = None
    if reason:
        print("four_state: FAIL: %s (%s)" % (reason, log))
        return 1
    print("four_state: PASS: no control output unknown after the resets acted (%s)" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
