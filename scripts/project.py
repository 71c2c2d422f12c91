"""Sources, bench and files of the design, from design.json and the sign-off configuration."""

import glob
import os
import json
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# SIGNOFF_CONFIG names another configuration, such as an ECO's
CONFIG = ROOT / os.environ.get("SIGNOFF_CONFIG", "signoff/ossa_simt.toml")


@dataclass
class Project:
    top: str = "ossa_simt"
    rtl_files: list = field(default_factory=list)
    include_dirs: list = field(default_factory=list)
    macro_models: list = field(default_factory=list)
    bench_top: str = "ossa_simt_tb"
    bench_files: list = field(default_factory=list)
    bench_include_dirs: list = field(default_factory=list)
    period_ns: float = 1.25
    synth_netlist: str = ""
    final_layout: str = ""
    source: str = ""


    def rtl_with_models(self):
        """RTL sources with the macros' simulation models."""
        return self.rtl_files + [path for path in self.macro_models if path not in self.rtl_files]


def absolute(path):
    return os.path.normpath(ROOT / path)


def load():
    project = Project()
    config = {}
    if CONFIG.is_file():
        with open(CONFIG, "rb") as handle:
            config = tomllib.load(handle)
    design_path = ROOT / config.get("design", "design.json")

    if design_path.is_file():
        with open(design_path) as handle:
            design = json.load(handle)
        project.source = str(design_path.relative_to(ROOT))
        project.top = design["top"]
        project.rtl_files = [absolute(path) for path in design["files"]]
        project.include_dirs = [absolute(path) for path in design.get("inc") or []]
        bench = design["bench"]
        project.bench_top = bench["top"]
        project.bench_files = [absolute(path) for path in bench["files"]]
        project.bench_include_dirs = [absolute(path) for path in bench.get("inc") or []]
        clocks = design.get("clocks") or []
        if clocks and clocks[0].get("period_ns"):
            project.period_ns = float(clocks[0]["period_ns"])
    else:
        # the same order as the bench's own script
        project.source = "rtl/ and tb/ (no design.json)"
        packages = sorted(glob.glob(str(ROOT / "rtl" / "*_pkg.sv")))
        others = sorted(path for path in glob.glob(str(ROOT / "rtl" / "*.sv")) if path not in packages)
        project.rtl_files = packages + others + sorted(glob.glob(str(ROOT / "rtl" / "macros" / "*.sv")))
        bench_top_file = str(ROOT / "tb" / (project.bench_top + ".sv"))
        project.bench_files = sorted(path for path in glob.glob(str(ROOT / "tb" / "*.sv")) if path != bench_top_file)
        project.bench_files.append(bench_top_file)

    # macro models: the configuration's, else the RTL's own
    for macro in config.get("macro", []):
        project.macro_models.extend(absolute(path) for path in macro.get("model", []))
    if not project.macro_models:
        project.macro_models = [path for path in project.rtl_files if "/rtl/macros/" in path]
        if not project.macro_models:
            project.macro_models = sorted(glob.glob(str(ROOT / "rtl" / "macros" / "*.sv")))

    files = config.get("files", {})
    project.synth_netlist = absolute(files["synth"]) if files.get("synth") else ""
    layout = files.get("def") or files.get("odb") or ""
    project.final_layout = absolute(layout) if layout else ""
    return project


def missing(paths):
    return [str(path) for path in paths if not Path(path).is_file()]
