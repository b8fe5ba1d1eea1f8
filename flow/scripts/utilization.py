#!/usr/bin/env python3
# ============================================================================
# utilization.py  Core utilization of a layout against its target
# ============================================================================

import argparse
import sys

from layout_files import read_def, read_lef_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, help="fail beyond this many points; else report only")
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.platform)
    layout = read_def(arguments.def_file)
    x0, y0, x1, y1 = layout.die
    margin = arguments.core_margin
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)

    cells = taps = macros = spares = 0.0
    for component in layout.components:
        if component["master"] not in masters:
            sys.exit(f"FAIL {component['master']} has no LEF size")
        width, height, kind = masters[component["master"]]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind.startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        elif component["master"].startswith("TAPCELL"):
            taps += width * height
        elif component["name"].startswith("spare_"):
            spares += width * height
        else:
            cells += width * height

    # The target holds for the logic; spare clusters are reported on top.
    utilization = 100.0 * (cells + taps + macros) / core_area
    print(f"core_area_um2 {core_area:.1f} cell_area_um2 {cells:.1f} tap_area_um2 {taps:.1f} "
          f"macro_area_um2 {macros:.1f} spare_area_um2 {spares:.1f}")
    print(f"utilization_pct {utilization:.2f} target {arguments.target:.1f}")
    if spares:
        print(f"utilization_with_spares_pct {100.0 * (cells + taps + macros + spares) / core_area:.2f} "
              f"spare_share_of_cells_pct {100.0 * spares / cells:.2f}")
    if arguments.tolerance is None:
        return
    if abs(utilization - arguments.target) > arguments.tolerance:
        print(f"FAIL utilization {utilization:.2f}% is off the {arguments.target:.0f}% target "
              f"by more than {arguments.tolerance:.1f} points")
        sys.exit(1)
    print("PASS utilization")


if __name__ == "__main__":
    main()
