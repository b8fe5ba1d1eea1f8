# ============================================================================
# layout_files.py  Readers for LEF sizes, DEF layouts and netlists
# ============================================================================

import gzip
import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------

PLATFORM_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x128.lef",
]


def read_lef_masters(platform_dir):
    """Return {master: (width_um, height_um, class)} for the platform LEFs."""
    masters = {}
    for name in PLATFORM_LEFS:
        path = Path(platform_dir) / "lef" / name
        current = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
                masters[current] = [0.0, 0.0, ""]
            elif current and words[0] == "CLASS":
                masters[current][2] = " ".join(words[1:]).rstrip(" ;")
            elif current and words[0] == "SIZE":
                masters[current][0] = float(words[1])
                masters[current][1] = float(words[3])
            elif current and words[0] == "END" and words[1:2] == [current]:
                current = None
    if not masters:
        raise SystemExit(f"no LEF masters found under {platform_dir}/lef")
    return {name: tuple(value) for name, value in masters.items()}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.routing_layers = set()


def _section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS line")
    layout.units = int(units.group(1))
    scale = 1.0 / layout.units
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA line")
    layout.die = tuple(int(value) * scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout.rows.append((site, int(x) * scale, int(y) * scale, int(count_x), int(step_x) * scale))

    for entry in _section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
        for status in ("FIXED", "PLACED", "COVER", "UNPLACED"):
            if status in words:
                at = words.index(status)
                component["status"] = status
                if status != "UNPLACED":
                    component["x"] = int(words[at + 2]) * scale
                    component["y"] = int(words[at + 3]) * scale
                    component["orient"] = words[at + 5]
        layout.components.append(component)

    for entry in _section(text, "PINS").split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "layers": [], "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
            elif word in ("FIXED", "PLACED") and words[i + 1] == "(":
                pin["x"] = int(words[i + 2]) * scale
                pin["y"] = int(words[i + 3]) * scale
        layout.pins.append(pin)

    for entry in _section(text, "BLOCKAGES").split(";"):
        words = entry.split()
        if "RECT" not in words or "PLACEMENT" not in words:
            continue
        at = words.index("RECT")
        box = tuple(int(words[at + k]) * scale for k in (2, 3, 6, 7))
        owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
        layout.blockages.append({"box": box, "soft": "SOFT" in words, "component": owner})

    nets = _section(text, "NETS")
    layout.routing_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets))
    return layout


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

CELL_LINE = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist_cells(path):
    """Return [(master, instance)] for every cell of a flat Verilog netlist."""
    cells = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in Path(path).read_text().splitlines():
        match = CELL_LINE.match(line)
        if match and match.group(1) not in keywords:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        raise SystemExit(f"{path}: no cell instances found")
    return cells


def threshold_of(master):
    """RVT, LVT or SLVT from an ASAP7 cell name, else None."""
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None
