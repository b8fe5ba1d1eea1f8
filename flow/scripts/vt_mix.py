#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  Threshold mix of a placed layout against its limits
# ============================================================================

import argparse
import sys

from layout_files import read_def, threshold_of

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-slvt", type=float, default=35.0)
    parser.add_argument("--min-rvt", type=float, default=30.0)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    other = 0
    for component in layout.components:
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY):
            continue
        vt = threshold_of(master)
        if vt:
            counts[vt] += 1
        elif not master.startswith("fakeram"):
            other += 1
    if other:
        sys.exit(f"FAIL {other} cells have no threshold in their name")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL {arguments.def_file} holds no logic cell")

    shares = {vt: 100.0 * count / total for vt, count in counts.items()}
    print(f"cells {total} (taps, fill and macros left out)")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<5} {counts[vt]:>7} {shares[vt]:6.1f}%")

    failures = []
    if shares["SLVT"] > arguments.max_slvt:
        failures.append(f"SLVT {shares['SLVT']:.1f}% is over {arguments.max_slvt:.0f}%")
    if shares["RVT"] < arguments.min_rvt:
        failures.append(f"RVT {shares['RVT']:.1f}% is under {arguments.min_rvt:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS threshold mix")


if __name__ == "__main__":
    main()
