#!/usr/bin/env python3
# ============================================================================
# path_summary.py  Start, end, depth and cells of the worst paths
# ============================================================================

import argparse
import re
from collections import Counter
from pathlib import Path


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        cells = re.findall(r"^\s.*\s[v^] (\S+)/\S+ \((\S+)\)$", block, re.M)
        stages = []
        for instance, master in cells:
            if not stages or stages[-1][0] != instance:
                stages.append((instance, master))
        yield {"start": start, "end": end, "group": group, "slack": float(slack.group(1)),
               "depth": max(0, len(stages) - 2), "cells": [master for _, master in stages[1:-1]]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", default="clk")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("report")
    arguments = parser.parse_args()

    found = [path for path in paths(Path(arguments.report).read_text()) if path["group"] == arguments.group]
    found.sort(key=lambda path: path["slack"])
    if not found:
        raise SystemExit(f"path_summary: no path of group {arguments.group} in {arguments.report}")
    for path in found[:arguments.count]:
        kinds = Counter(re.sub(r"x\w*_ASAP7_75t_(R|L|SL)$", r"_\1", cell) for cell in path["cells"])
        mix = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(6))
        print(f"slack {path['slack']:7.1f} ps  depth {path['depth']:2d}  {path['start']} -> {path['end']}")
        print(f"    {mix}")


if __name__ == "__main__":
    main()
