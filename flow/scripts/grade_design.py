#!/usr/bin/env python3
# ============================================================================
# grade_design.py  The design description of a speed grade
# ============================================================================
"""Writes the block's design description with the core clock of a grade.

Only the period and target of the clock on the given port and the flow's
functional constraints change, so the RTL files, bench and the rest stay
the block's. A missing clock fails.
"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("design")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.port]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {arguments.design} has {len(clocks)} clocks on {arguments.port}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    design["flow"]["sdc"] = [arguments.sdc]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {arguments.out} with {arguments.port} at {arguments.period_ns} ns")


if __name__ == "__main__":
    main()
