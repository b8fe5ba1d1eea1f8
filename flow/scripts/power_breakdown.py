# ============================================================================
# power_breakdown.py  Power of a sign-off run by macro, unit and cell kind
# ============================================================================

"""Reads the sign-off command's power folder (instances.tsv), its activity
(activity.tcl) and report.json, and prints the power by SRAM, by unit and by
kind of standard cell, with each SRAM's enable duty and clock toggle rate."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: can't read '{line}'")
        name, cell = fields[:2]
        internal, switching, leakage, total = (float(value) for value in fields[2:])
        rows.append((name, cell, internal, switching, leakage, total))
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if match is None:
            if line.strip():
                fail(f"{path}:{number}: can't read '{line}'")
            continue
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: the annotation that applies the activity is missing")
    return activity


def kind(name, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "flip-flops"
    base = name.rsplit(".", 1)[-1]
    if base.startswith(("clkbuf", "clkload", "clknet")):
        return "clock buffers"
    if base.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "fill and taps"
    return "other logic"


def unit(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(clock tree and flow buffers)"
    if parts[0] == "u_solver" and len(parts) > 2 and parts[1] in ("u_fit", "u_esao_engine"):
        return ".".join(parts[:2])
    return re.sub(r"\[\d+\]$", "[*]", parts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off command's output folder of one configuration")
    arguments = parser.parse_args()

    report = json.loads((arguments.run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    rows = read_instances(arguments.run / "power" / "instances.tsv")
    activity = read_activity(arguments.run / "activity" / "activity.tcl")

    macros = [row for row in rows if row[0].endswith(".u_macro")]
    cells = [row for row in rows if not row[0].endswith(".u_macro")]
    if not macros:
        fail("instances.tsv holds no SRAM")

    print(f"RUN {arguments.run}")
    print("FIGURES " + " ".join(f"{key} {figures[key]:.3f}" for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))

    # SRAMs: views' power, enable duty and clock pin toggles
    view_total = 0.0
    for name, cell, internal, switching, leakage, total in sorted(macros):
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            fail(f"no activity on the clock or enable of {name}")
        view_total += total
        print(f"SRAM {name} {cell} internal_mw {internal * 1e3:.3f} switching_mw {switching * 1e3:.4f} "
              f"leakage_mw {leakage * 1e3:.3f} total_mw {total * 1e3:.3f} "
              f"enable_duty {enable[1]:.4f} clock_toggles_per_ns {clock[0] * 1e-9:.4f}")
    assumed = figures["macro_power_mw"] - view_total * 1e3
    print(f"SRAMS views_mw {view_total * 1e3:.3f} assumed_mw {assumed:.3f} macro_power_mw {figures['macro_power_mw']:.3f}")

    # Standard cells by kind and by unit
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(float)
    for name, cell, internal, switching, leakage, total in cells:
        entry = by_kind[kind(name, cell)]
        entry[0] += 1
        entry[1] += total
        by_unit[unit(name)] += total
    cell_total = sum(entry[1] for entry in by_kind.values())
    for name, (count, total) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"CELLS {name.replace(' ', '_')} count {count} mw {total * 1e3:.3f}")
    print(f"CELLS total mw {cell_total * 1e3:.3f}")
    for name, total in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"UNIT {name} mw {total * 1e3:.3f}")


if __name__ == "__main__":
    main()
