#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py  Hold slack at repair against the extracted layout
# ============================================================================

import argparse
import sys
from pathlib import Path


def read_ends(paths):
    """Return {(corner, endpoint): slack} from hold_ends files."""
    ends = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("#"):
            sys.exit(f"FAIL {path}: no header line")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line}'")
            ends[(fields[0], fields[1])] = float(fields[2])
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repair", nargs="+", required=True, help="hold ends where repair worked")
    parser.add_argument("--layout", nargs="+", required=True, help="hold ends of the extracted layout")
    parser.add_argument("--near", type=float, default=30.0, help="repair slack below which an endpoint counts")
    arguments = parser.parse_args()

    repair = read_ends(arguments.repair)
    layout = read_ends(arguments.layout)
    if not repair or not layout:
        sys.exit("FAIL an endpoint list is empty")

    # Endpoints that repair left near its target, by corner
    for corner in sorted({corner for corner, _ in repair}):
        losses = []
        missing = 0
        for (end_corner, end), slack in repair.items():
            if end_corner != corner or slack >= arguments.near:
                continue
            if (corner, end) not in layout:
                # Over 50 ps in the layout, so it gained
                missing += 1
                continue
            losses.append(slack - layout[(corner, end)])
        if not losses:
            print(f"HOLD corner {corner} endpoints 0 below {arguments.near} ps at repair "
                  f"(+{missing} over 50 ps in the layout)")
            continue
        losses.sort()
        count = len(losses)
        print(f"HOLD corner {corner} endpoints {count} (+{missing} over 50 ps in the layout) "
              f"loss_ps median {losses[count // 2]:+.1f} p99 {losses[int(0.99 * (count - 1))]:+.1f} "
              f"p999 {losses[int(0.999 * (count - 1))]:+.1f} worst {losses[-1]:+.1f}")


if __name__ == "__main__":
    main()
