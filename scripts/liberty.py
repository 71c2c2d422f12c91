"""Cell classes and pin directions from Liberty files, with a cache under build/."""

import glob
import hashlib
import json
import os
import re
from pathlib import Path

from netlist import open_text

ROOT = Path(__file__).resolve().parent.parent
CACHE = ROOT / "build" / "checks" / "liberty"
CACHE_VERSION = 2

TABLES = re.compile(r"(?:values|index_\d)\s*\([^)]*\)\s*;")
ITEMS = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*)\s*;')

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL|SRAM)$")


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "lib", "NLDM")


def kit_files(corner="TT", vts=("LVT", "RVT", "SLVT", "SRAM"), macros=("fakeram_256x128", "fakeregfile_64x64")):
    folder = kit_folder()
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for vt in vts:
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, corner))))
            # newest release of a group only
            if found:
                files.append(found[-1])
    for macro in macros:
        path = os.path.join(folder, macro + ".lib")
        if os.path.exists(path):
            files.append(path)
    return files


def parse(path):
    """Cells of one Liberty file: pins with direction and clock flag, sequential groups, output functions."""
    with open_text(path) as handle:
        text = TABLES.sub("", handle.read())
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in ITEMS.finditer(text):
        group, argument, closing, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clocks": [], "sequential": [], "functions": {}, "icg": False}
                cells[name] = cell
            elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, "unknown")
            elif cell is not None and len(stack) == 3 and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["sequential"].append(group)
        elif closing:
            if stack:
                ended = stack.pop()
                if ended in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif ended == "cell" and len(stack) == 1:
                    cell = None
        elif cell is not None:
            value = value.strip().strip('"')
            if pin is not None and len(stack) == 3:
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clocks"].append(pin)
                elif attribute == "function":
                    cell["functions"][pin] = value
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell["clocks"].append(pin)
            elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["icg"] = True
            elif len(stack) == 3 and stack[-1] == "ff" and attribute == "clocked_on":
                cell["clocked_on"] = value
    return cells


def classify(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["icg"]:
        return "icg"
    if "ff" in cell["sequential"] or "ff_bank" in cell["sequential"]:
        return "flop"
    if "latch" in cell["sequential"] or "latch_bank" in cell["sequential"]:
        return "latch"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["functions"].get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    if not inputs and not outputs:
        return "physical"
    return "logic"


class Library:
    def __init__(self, paths):
        if not paths:
            raise FileNotFoundError("no Liberty file given or found")
        self.cells = {}
        for path in paths:
            self.cells.update(self.load(path))

    @staticmethod
    def load(path):
        path = Path(path)
        if not path.is_file():
            raise FileNotFoundError("Liberty file %s is missing" % path)
        status = path.stat()
        key = "%d %s %d %d" % (CACHE_VERSION, path.resolve(), status.st_size, status.st_mtime_ns)
        key = hashlib.sha1(key.encode()).hexdigest()
        cached = CACHE / (key[:16] + ".json")
        if cached.is_file():
            with open(cached) as handle:
                return json.load(handle)
        cells = parse(path)
        if not cells:
            raise ValueError("Liberty file %s holds no cell" % path)
        for cell in cells.values():
            cell["kind"] = classify(cell)
        CACHE.mkdir(parents=True, exist_ok=True)
        temporary = cached.with_suffix(".tmp%d" % os.getpid())
        with open(temporary, "w") as handle:
            json.dump(cells, handle)
        os.replace(temporary, cached)
        return cells

    def kind(self, cell_type):
        cell = self.cells.get(cell_type)
        return None if cell is None else cell["kind"]

    def direction(self, cell_type, pin):
        cell = self.cells.get(cell_type)
        if cell is None:
            return None
        return cell["pins"].get(pin)

    def clock_pins(self, cell_type):
        return self.cells[cell_type]["clocks"]

    def falling_edge(self, cell_type):
        return self.cells[cell_type].get("clocked_on", "").replace(" ", "").startswith("!")

    def data_input(self, cell_type):
        cell = self.cells[cell_type]
        return [pin for pin, direction in cell["pins"].items() if direction == "input"][0]
