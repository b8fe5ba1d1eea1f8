#!/usr/bin/env python3
# ============================================================================
# path_classes.py  Failing and near endpoints by path class and by unit
# ============================================================================
"""Tables of endpoints by path class, from the lists of flow/path_classes.tcl.

Each endpoint falls into the first class whose rule matches its startpoint
and endpoint, in the order of CLASSES. A line that can't be read, or an
endpoint that no class takes, fails the script.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT = re.compile(r"^[A-Za-z_][\w]*(\[\d+\])?$")


def register(pin):
    """The register or macro of a pin, with bit indices and cell suffixes taken off."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def is_port(pin):
    return "/" not in pin and PORT.match(pin) is not None


def is_sram(pin):
    return ".u_macro/" in pin


def is_sram_gate(pin):
    return ".u_clock_gate.u_icg/" in pin


# (name, rule on start register, end register, start pin, end pin)
CLASSES = [
    ("input port (360 ps)", lambda s, e, sp, ep: is_port(sp)),
    ("output port (400 ps)", lambda s, e, sp, ep: is_port(ep)),
    ("SRAM clock enable", lambda s, e, sp, ep: is_sram_gate(ep)),
    ("ESAO read, add and forward", lambda s, e, sp, ep: s.startswith("u_esao.") and e.startswith("u_esao.")),
    ("SRAM read", lambda s, e, sp, ep: is_sram(sp)),
    ("SRAM address and write data", lambda s, e, sp, ep: is_sram(ep)),
    ("lane accumulator loop", lambda s, e, sp, ep: s.startswith("u_lane.") and e.endswith(".g_acc.total")),
    ("lane multiplier", lambda s, e, sp, ep: s.startswith("u_lane.") and e.startswith("u_lane.")),
    ("into the lanes", lambda s, e, sp, ep: e.startswith("u_lane.")),
    ("solver multiplier", lambda s, e, sp, ep: ".u_mac." in e or ".u_mac." in s),
    ("solver ESAO engine", lambda s, e, sp, ep: s.startswith("u_solver.u_esao_engine.") or e.startswith("u_solver.u_esao_engine.")),
    ("solver reciprocal", lambda s, e, sp, ep: ".u_recip." in e),
    ("solver fit and control", lambda s, e, sp, ep: e.startswith("u_solver.")),
    ("fold", lambda s, e, sp, ep: e.startswith("u_fold.")),
    ("window", lambda s, e, sp, ep: e.startswith("u_win.")),
    ("crossing and ring", lambda s, e, sp, ep: e.startswith(("u_cfg_sync.", "u_ring.", "u_ring_reset.", "u_core_reset."))),
    ("other register to register", lambda s, e, sp, ep: True),
]


def unit(name):
    parts = name.split(".")
    if parts[0] == "u_solver" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(port)"


def read(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("setup", "hold"):
            sys.exit(f"path_classes: {path}:{number}: can't read '{line}'")
        check, corner, parasitics, slack, start, end = fields
        rows.append((check, corner, float(slack), start, end))
    return rows


def classify(start, end):
    s, e = register(start), register(end)
    for name, rule in CLASSES:
        if rule(s, e, start, end):
            return name
    sys.exit(f"path_classes: no class for {start} -> {end}")


def table(title, groups, order):
    print(f"{title:32s} {'fail':>6s} {'worst_ps':>9s} {'tns_ps':>10s} {'near':>6s}")
    for key in order:
        if key not in groups:
            continue
        slacks = groups[key]
        failing = [slack for slack in slacks if slack < 0]
        print(f"{key:32s} {len(failing):6d} {min(slacks):9.1f} {sum(failing):10.1f} {len(slacks) - len(failing):6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--by", choices=("class", "unit", "both"), default="both")
    parser.add_argument("lists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.lists:
        rows = [row for row in read(path) if row[0] == arguments.check]
        corners = sorted({row[1] for row in rows})
        if not rows:
            print(f"== {path}: no {arguments.check} endpoint within the listed slack")
            continue
        failing = [row[2] for row in rows if row[2] < 0]
        print(f"== {path}: {arguments.check} at {' '.join(corners)}, {len(failing)} failing endpoints, "
              f"worst {min(row[2] for row in rows):.1f} ps, TNS {sum(failing):.1f} ps, "
              f"{len(rows) - len(failing)} near (listed but met)")
        by_class, by_unit = defaultdict(list), defaultdict(list)
        for check, corner, slack, start, end in rows:
            by_class[classify(start, end)].append(slack)
            by_unit[unit(register(end))].append(slack)
        if arguments.by in ("class", "both"):
            table("path class", by_class, [name for name, _ in CLASSES])
        if arguments.by in ("unit", "both"):
            print()
            table("unit of the endpoint", by_unit, sorted(by_unit, key=lambda key: min(by_unit[key])))
        print()


if __name__ == "__main__":
    main()
