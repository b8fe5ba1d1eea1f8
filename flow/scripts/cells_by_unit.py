#!/usr/bin/env python3
# ============================================================================
# cells_by_unit.py  Cell count and area of a netlist by unit
# ============================================================================

import argparse
import re
from collections import defaultdict

from layout_files import read_lef_masters, read_netlist_cells, threshold_of


def unit_of(instance):
    head = instance.split(".", 1)[0] if "." in instance else "(top)"
    return re.sub(r"\[\d+\]$", "", head), head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.platform)
    cells = read_netlist_cells(arguments.netlist)

    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    copies = defaultdict(set)
    vts = defaultdict(int)
    missing = set()
    for master, instance in cells:
        if master not in masters:
            missing.add(master)
            continue
        width, height, kind = masters[master]
        unit, copy = unit_of(instance)
        if kind.startswith("BLOCK"):
            unit = unit + " (macros)"
        count[unit] += 1
        area[unit] += width * height
        copies[unit].add(copy)
        if re.match(r"(DFF|SDF)", master):
            flops[unit] += 1
        vt = threshold_of(master)
        if vt and not kind.startswith("BLOCK"):
            vts[vt] += 1
    if missing:
        raise SystemExit(f"masters without a LEF size: {' '.join(sorted(missing))}")

    print(f"{'unit':<22} {'copies':>6} {'cells':>8} {'flops':>7} {'area_um2':>10} {'cells_per_copy':>14}")
    for unit in sorted(count, key=lambda name: -count[name]):
        per_copy = count[unit] / len(copies[unit])
        print(f"{unit:<22} {len(copies[unit]):>6} {count[unit]:>8} {flops[unit]:>7} "
              f"{area[unit]:>10.1f} {per_copy:>14.0f}")
    logic = {unit: value for unit, value in count.items() if not unit.endswith("(macros)")}
    logic_area = sum(area[unit] for unit in logic)
    print(f"{'total cells':<22} {'':>6} {sum(logic.values()):>8} {sum(flops.values()):>7} {logic_area:>10.1f}")
    total = sum(vts.values())
    print("threshold mix " + " ".join(f"{vt} {100.0 * vts[vt] / total:.1f}%" for vt in ("RVT", "LVT", "SLVT")))


if __name__ == "__main__":
    main()
