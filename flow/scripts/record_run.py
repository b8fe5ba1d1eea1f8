#!/usr/bin/env python3
# ============================================================================
# record_run.py  One row of the run table from a build's reports
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["run", "netlist", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
           "cell_area_um2", "cells", "utilization_pct"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--utilization", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    metrics = {}
    path = Path(arguments.reports) / f"{arguments.stage}_metrics.txt"
    if not path.exists():
        sys.exit(f"record_run: {path} is missing")
    for line in path.read_text().splitlines():
        name, value = line.split()
        metrics[name] = value

    placement = Path(arguments.logs) / "3_1_global_place.log"
    overflow = re.findall(r"GPL-1019\] Final overflow:\s+([\d.]+)", placement.read_text()) if placement.exists() else []
    utilization = re.search(r"utilization_pct ([\d.]+)", Path(arguments.utilization).read_text())
    if not overflow or not utilization:
        sys.exit("record_run: the placement log or the utilization report lacks its figure")

    row = {
        "run": arguments.run,
        "netlist": arguments.netlist,
        "stage": arguments.stage,
        "wns_ps": metrics["wns_ps"],
        "tns_ps": metrics["tns_ps"],
        "hold_ps": metrics["hold_ps"],
        "overflow": overflow[-1],
        "drc": "not routed",
        "cell_area_um2": metrics["cell_area_um2"],
        "cells": metrics["cells"],
        "utilization_pct": utilization.group(1),
    }
    table = Path(arguments.table)
    rows = list(csv.DictReader(table.open())) if table.exists() else []
    rows = [existing for existing in rows if existing["run"] != arguments.run] + [row]
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
