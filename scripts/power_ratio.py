#!/usr/bin/env python3
"""Idle and partial-load standard-cell power over full-load power, from the bench's activity on a netlist."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import cell_models
import liberty
import netlist
import project

ROOT = project.ROOT
LIMITS = {"idle": 0.15, "partial_half": 0.45, "partial_alt": 0.45}
REFERENCE = "workload"
ANNOTATION_FLOOR = 0.95
SIM4 = ROOT / "tools" / "sim4.sh"
ACTIVITY = ROOT / "tools" / "activity.sh"
POWER_TCL = ROOT / "scripts" / "power.tcl"
# The specification's figures for the IR-drop budget (W per macro), since the macros have no power model.
MACRO_ESTIMATES = {"fakeram_256x128": 2.0e-3, "fakeregfile_64x64": 0.5e-3}
CORNER_NAMES = {"TT": "Typical corner", "SS": "Slow corner", "FF": "Fast corner"}


class CheckError(Exception):
    pass


def sha256(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def write_list(path, files, include_dirs=()):
    lines = ["+incdir+%s" % folder for folder in include_dirs] + [str(name) for name in files]
    Path(path).write_text("\n".join(lines) + "\n")


def plain_spef(text, mapping):
    """The parasitics with the netlist's escaped names replaced as plain_names replaced them."""
    if not mapping:
        return text

    def replace(match):
        token = match.group(0)
        name, pin = token, ""
        split = re.search(r"(?<!\\):[^:]*$", token)
        if split:
            name, pin = token[:split.start()], token[split.start():]
        plain = mapping.get(name.replace("\\", ""))
        return token if plain is None else plain + pin

    return re.sub(r"(?<=\s)[^\s*]\S*", replace, text)


def figures(log_text):
    found = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", log_text, re.M):
        found[match.group(1)] = match.group(2)
    return found


def bench_passed(log_text):
    lines = [line for line in log_text.splitlines() if line.strip()]
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in log_text


def run(command, log):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr or result.stdout).strip()[-400:] or "exit %d" % result.returncode
        raise CheckError(message if str(log) in message else "%s (%s)" % (message, log))


def window(name, work, plusargs):
    """Run the bench on the netlist without recording activity, and read the run's measured window."""
    log = work / ("window_%s.log" % name)
    run([SIM4, work / "gate.f", work.bench_top, log] + plusargs, log)
    text = log.read_text()
    if not bench_passed(text):
        raise CheckError("run %s does not pass on the netlist (%s)" % (name, log))
    found = figures(text)
    keys = ("%s_from_ns" % name, "%s_to_ns" % name)
    if not all(key in found for key in keys):
        raise CheckError("run %s prints no FIGURE %s and %s (%s)" % (name, keys[0], keys[1], log))
    start, end = float(found[keys[0]]), float(found[keys[1]])
    if end <= start:
        raise CheckError("run %s has an empty window, %s to %s ns" % (name, start, end))
    return start, end, found


def activity(name, work, plusargs, start_ns, end_ns, window_figures):
    """Simulate the netlist again up to the window's end, recording the activity from the window's start."""
    log = work / ("gate_%s.log" % name)
    saif = work / ("%s.saif" % name)
    start_ps = round(start_ns * 1000)
    end_ps = round(end_ns * 1000)
    scope = "%s.%s" % (work.bench_top, work.dut)
    run([ACTIVITY, work / "gate.f", work.bench_top, scope, start_ps, end_ps, saif, log] + plusargs, log)
    text = log.read_text()
    if "BENCH FAIL" in text:
        raise CheckError("run %s fails on the netlist before its window ends (%s)" % (name, log))
    for key, value in figures(text).items():
        if window_figures.get(key) != value:
            raise CheckError("run %s: FIGURE %s is %s in the activity run and %s in the first run"
                             % (name, key, value, window_figures.get(key)))
    with open(saif) as handle:
        header = handle.read(2000)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\s*\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", header)
    if not timescale or not duration or int(duration.group(1)) != end_ps - start_ps:
        raise CheckError("run %s: the SAIF does not cover %d to %d ps (%s)" % (name, start_ps, end_ps, saif))
    return saif


def power(name, work, saif):
    report = work / ("power_%s.txt" % name)
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(work.libraries),
        "POWER_NETLIST": str(work / "netlist.v"),
        "POWER_TOP": work.top,
        "POWER_SDC": str(work.sdc),
        "POWER_SPEF": str(work.spef or ""),
        "POWER_SAIF": str(saif),
        "POWER_SCOPE": "%s/%s" % (work.bench_top, work.dut),
    })
    with open(report, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(POWER_TCL)], cwd=ROOT,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, text=True)
    text = report.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError("power analysis of %s failed (%s)" % (name, report))
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             text, re.M):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if "Total" not in groups or not annotated or not unannotated:
        raise CheckError("cannot read the power report of %s (%s)" % (name, report))
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    if share < ANNOTATION_FLOOR:
        raise CheckError("run %s: the activity covers %.1f%% of the pins, below %.0f%% (%s)"
                         % (name, 100 * share, 100 * ANNOTATION_FLOOR, report))
    if work.spef:
        nets = re.search(r"^nets (\d+)", text, re.M)
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
        if not nets or not unannotated or not partial:
            raise CheckError("cannot read the parasitic annotation of %s (%s)" % (name, report))
        if int(partial.group(1)) or int(unannotated.group(1)) > (1 - ANNOTATION_FLOOR) * int(nets.group(1)):
            raise CheckError("run %s: the parasitics miss %s nets and part of %s, of %s (%s)"
                             % (name, unannotated.group(1), partial.group(1), nets.group(1), report))
    macro = groups.get("Macro", [0.0] * 4)
    pad = groups.get("Pad", [0.0] * 4)
    cells = [total - m - p for total, m, p in zip(groups["Total"], macro, pad)]
    return {"internal_w": cells[0], "switching_w": cells[1], "leakage_w": cells[2], "total_w": cells[3],
            "macro_w": macro[3], "annotated": share, "report": str(report)}


def write_summary(path, options, work, results, verdict):
    """The hand-off table: window, standard-cell and macro power, and the ratio against its limit."""
    text = netlist.open_text(options.netlist).read()
    counts = {name: len(re.findall(r"^\s*%s\s" % name, text, re.M)) for name in MACRO_ESTIMATES}
    estimate = sum(MACRO_ESTIMATES[name] * count for name, count in counts.items())
    lines = [
        "Power of the bench runs on %s%s" % (options.netlist, ", parasitics %s" % options.spef if options.spef else ""),
        "%s (kit Liberty %s), clock period %g ns, activity over each run's measured window"
        % (CORNER_NAMES[work.corner], work.corner, work.period_ns),
        "",
        "%-13s %10s %10s %10s %10s %8s %7s  %s" % ("run", "from ns", "to ns", "cells mW", "macros mW", "ratio",
                                                  "limit", "result"),
    ]
    for name in options.runs:
        result = results[name]
        limit = LIMITS.get(name)
        if limit is None:
            shown, outcome = "-", "reference"
        else:
            shown, outcome = "%.2f" % limit, "pass" if result["ratio"] <= limit else "missed"
        lines.append("%-13s %10.1f %10.1f %10.3f %10.3f %8.3f %7s  %s"
                     % (name, result["from_ns"], result["to_ns"], 1e3 * result["total_w"], 1e3 * result["macro_w"],
                        result["ratio"], shown, outcome))
    lines += [
        "",
        "The ratios count standard cells alone. The macro column is the timer's figure from the macros' own",
        "typical-only Liberty, whose placeholder tables charge a fixed energy on every clock edge whether a macro",
        "is enabled or not, so it hardly moves between runs. The specification's estimate for the macros is",
        "%.1f mW (%s) in every run." % (1e3 * estimate, ", ".join(
            "%d x %s at %.1f mW" % (count, name, 1e3 * MACRO_ESTIMATES[name]) for name, count in counts.items())),
        "",
        "Verdict: %s" % verdict,
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(name, work, stamp):
    plusargs = ["+test=%s" % name, "+period_ns=%g" % work.period_ns]
    record = work / ("%s.activity.json" % name)
    kept = json.loads(record.read_text()) if work.reuse and record.is_file() else {}
    if kept.get("stamp") == stamp and Path(kept.get("saif", "")).is_file():
        start, end, saif = kept["from_ns"], kept["to_ns"], Path(kept["saif"])
    else:
        start, end, window_figures = window(name, work, plusargs)
        saif = activity(name, work, plusargs, start, end, window_figures)
        record.write_text(json.dumps({"stamp": stamp, "from_ns": start, "to_ns": end, "saif": str(saif)}))
        kept = {}
    result = power(name, work, saif)
    result.update({"run": name, "from_ns": start, "to_ns": end, "reused": bool(kept)})
    return result


class Work:
    """Settings common to the runs."""

    def __init__(self, folder):
        self.folder = folder

    def __truediv__(self, name):
        return self.folder / name


def main():
    setup = project.load()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=setup.synth_netlist or str(ROOT / "build/flow/synth/ossa_simt.v"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
    parser.add_argument("--spef", help="parasitics of the netlist (final netlist only)")
    parser.add_argument("--runs", nargs="+", default=[REFERENCE] + list(LIMITS))
    parser.add_argument("--measure-only", action="store_true",
                        help="measure the named runs and judge no ratio (figures at another corner)")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"],
                        help="corner of the kit's Liberty (the ratios are judged at TT)")
    parser.add_argument("--dut", default="dut", help="instance of the design in the bench")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side (a simulation takes up to two cores)")
    parser.add_argument("--out", help="work folder (default build/checks/power/FOLDER_NETLIST)")
    parser.add_argument("--reuse", action="store_true",
                        help="keep the activity of runs whose netlist, sources and bench are unchanged")
    options = parser.parse_args()

    netlist_path = Path(os.path.abspath(options.netlist))
    # the flow names every netlist ossa_simt.v, so the folder takes the netlist's folder name too
    default = ROOT / "build" / "checks" / "power" / ("%s_%s" % (netlist_path.parent.name, netlist_path.stem))
    work = Work(Path(os.path.abspath(options.out or default)))
    work.folder.mkdir(parents=True, exist_ok=True)
    try:
        if REFERENCE not in options.runs:
            raise CheckError("the runs must include %s, the full load" % REFERENCE)
        inputs = [netlist_path, Path(options.sdc)] + [Path(path) for path in setup.macro_models + setup.bench_files]
        if options.spef:
            inputs.append(Path(options.spef))
        absent = project.missing(inputs)
        if absent:
            raise CheckError("missing input: %s" % ", ".join(absent))

        # netlist with plain names, cell models, file lists
        text, mapping = netlist.plain_names(netlist.open_text(netlist_path).read())
        (work / "netlist.v").write_text(text)
        if options.spef:
            spef = plain_spef(netlist.open_text(options.spef).read(), mapping)
            (work / "parasitics.spef").write_text(spef)
        vts = sorted(set(re.findall(r"_ASAP7_75t_(L|R|SL|SRAM)\b", text)))
        names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
        # RVT too, for the port drivers that the constraints name
        work.libraries = liberty.kit_files(corner=options.corner, vts=sorted({names[vt] for vt in vts} | {"RVT"}))
        work.corner = options.corner
        models = cell_models.build(liberty.kit_files(macros=()), work / "cells.v")
        write_list(work / "gate.f", [work / "netlist.v", models] + setup.macro_models + setup.bench_files,
                   setup.bench_include_dirs)
        work.top = setup.top
        work.bench_top = setup.bench_top
        work.dut = options.dut
        work.period_ns = setup.period_ns
        work.sdc = Path(options.sdc).resolve()
        work.spef = work / "parasitics.spef" if options.spef else None
        work.reuse = options.reuse
        simulated = [netlist_path, models] + [Path(path) for path in setup.macro_models + setup.bench_files]
        simulated += sorted(path for path in (ROOT / "tests" / "cases").rglob("*") if path.is_file())
        stamp = sha256(simulated + [SIM4, ACTIVITY])
        shown = netlist_path.relative_to(ROOT) if netlist_path.is_relative_to(ROOT) else netlist_path
        print("power_ratio: netlist %s, sources from %s" % (shown, setup.source))

        # runs side by side
        results = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = {pool.submit(measure, name, work, stamp): name for name in options.runs}
            for future in concurrent.futures.as_completed(futures):
                name = futures[future]
                try:
                    results[name] = future.result()
                except (CheckError, OSError) as error:
                    failures.append("%s: %s" % (name, error))
        for failure in failures:
            print("power_ratio: %s" % failure)
        if failures:
            raise CheckError("%d of %d runs could not be measured" % (len(failures), len(options.runs)))
    except (CheckError, OSError, ValueError, RuntimeError, netlist.NetlistError) as error:
        print("power_ratio: FAIL: %s" % error)
        return 1

    # ratios
    reference = results[REFERENCE]["total_w"]
    print("power_ratio: %-13s %12s %10s %10s %10s %10s %8s" % ("run", "window ns", "total mW", "internal",
                                                                "switching", "leakage", "ratio"))
    verdict = "PASS"
    summary = {"netlist": str(netlist_path), "spef": options.spef, "runs": results}
    for name in options.runs:
        result = results[name]
        ratio = result["total_w"] / reference if reference > 0 else float("inf")
        result["ratio"] = ratio
        limit = LIMITS.get(name)
        mark = ""
        if limit is not None:
            mark = "<= %.2f" % limit
            if not ratio <= limit:
                verdict = "FAIL"
                mark += " missed"
        print("power_ratio: %-13s %12.1f %10.4f %10.4f %10.4f %10.4f %8.3f  %s%s"
              % (name, result["to_ns"] - result["from_ns"], 1e3 * result["total_w"], 1e3 * result["internal_w"],
                 1e3 * result["switching_w"], 1e3 * result["leakage_w"], ratio, mark,
                 " (reused)" if result.get("reused") else ""))
    if reference <= 0:
        verdict = "FAIL"
    left_out = [name for name in LIMITS if name not in options.runs]
    if options.measure_only:
        verdict = "MEASURED" if reference > 0 else "FAIL"
    elif left_out and verdict == "PASS":
        verdict = "INCOMPLETE"
        print("power_ratio: not measured: %s" % ", ".join(left_out))
    (work / "power_ratio.json").write_text(json.dumps(summary, indent=1))
    write_summary(work / "summary.txt", options, work, results, verdict)
    print("power_ratio: %s: standard-cell power at the %s, macros left out%s"
          % (verdict, CORNER_NAMES[options.corner].lower(), ", with parasitics" if options.spef else ", without parasitics (estimate)"))
    return 0 if verdict in ("PASS", "MEASURED") else 1


if __name__ == "__main__":
    sys.exit(main())
