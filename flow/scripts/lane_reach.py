#!/usr/bin/env python3
# ============================================================================
# lane_reach.py  Lane places against their tap-sum row registers
# ============================================================================

import argparse
import re
import statistics
import sys

LANE = re.compile(r"^u_lane\\?\[(\d+)\\?\]\.")
ROW = re.compile(r"^u_seq\.g_row\\?\[(\d+)\\?\]\.t\\?\[")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes-per-row", type=int, default=3)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    dbu = None
    lanes = {}
    rows = {}
    in_components = False
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = PLACED.match(line)
        if not match:
            continue
        name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        lane = LANE.match(name)
        if lane:
            lanes.setdefault(int(lane.group(1)), []).append((x, y))
        row = ROW.match(name)
        if row:
            rows.setdefault(int(row.group(1)), []).append((x, y))
    if dbu is None or not lanes or not rows:
        sys.exit(f"lane_reach: no units, lanes or row registers in {arguments.def_file}")

    def centre(points):
        return (statistics.fmean(p[0] for p in points) / dbu, statistics.fmean(p[1] for p in points) / dbu)

    # Distance from each lane's centre to the centre of its row's registers
    print(f"{'lane':>4} {'row':>3} {'lane_x':>8} {'lane_y':>8} {'row_x':>8} {'row_y':>8} {'distance_um':>11}")
    distances = []
    for lane in sorted(lanes):
        row = lane // arguments.lanes_per_row
        if row not in rows:
            sys.exit(f"lane_reach: lane {lane} has no registers of row {row}")
        lane_x, lane_y = centre(lanes[lane])
        row_x, row_y = centre(rows[row])
        distance = abs(lane_x - row_x) + abs(lane_y - row_y)
        distances.append(distance)
        print(f"{lane:>4} {row:>3} {lane_x:8.1f} {lane_y:8.1f} {row_x:8.1f} {row_y:8.1f} {distance:11.1f}")

    # The band that holds the lanes' cells, from the 5th to the 95th percentile
    ys = sorted(y / dbu for points in lanes.values() for _, y in points)
    xs = sorted(x / dbu for points in lanes.values() for x, _ in points)
    low, high = int(0.05 * len(ys)), int(0.95 * len(ys)) - 1
    print(f"LANES band_x_um {xs[low]:.1f} {xs[high]:.1f} band_y_um {ys[low]:.1f} {ys[high]:.1f} "
          f"distance_mean_um {statistics.fmean(distances):.1f} distance_max_um {max(distances):.1f}")


if __name__ == "__main__":
    main()
