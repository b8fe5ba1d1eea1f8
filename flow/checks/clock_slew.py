#!/usr/bin/env python3
# ============================================================================
# clock_slew.py  Clock path slew limit of the SDC, measured where set
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def sdc_lines(path):
    """Return the file's commands with their first line numbers, continuations joined."""
    commands = []
    pending, first = "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((first, pending + line))
        pending = ""
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, the file that the timer reads")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("sdc", nargs="+", help="every SDC file of the project")
    arguments = parser.parse_args()

    # Limits in the text
    limits = []
    for path in arguments.sdc:
        commands = sdc_lines(path)
        print(f"read {path}: {len(Path(path).read_text().splitlines())} lines")
        for number, command in commands:
            if re.match(r"\s*set_max_transition\b", command):
                print(f"  {path}:{number}: {command.strip()}")
                if "-clock_path" in command.split():
                    limits.append((path, number))
    if not limits:
        print("FAIL clock slew: no set_max_transition -clock_path in the SDC files above, "
              "while the specification sets a clock path slew limit")
        sys.exit(1)

    # Slews at every corner and mode
    Path(arguments.log_dir).mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    failures = []
    measured = 0
    for mode in arguments.mode:
        name, sdc = mode.split("=", 1)
        for corner in arguments.corners:
            log = Path(arguments.log_dir) / f"clock_slew_{name}_{corner}.log"
            environment.update(CHECK_MODE=name, CHECK_SDC=sdc, CHECK_CORNER=corner)
            with open(log, "w") as handle:
                result = subprocess.run([*arguments.openroad.split(), arguments.script],
                                        stdout=handle, stderr=subprocess.STDOUT, env=environment)
            lines = [line for line in log.read_text().splitlines()
                     if line.startswith(("CHECKED", "OVER", "UNLIMITED"))]
            print("\n".join(lines))
            measured += any(line.startswith("CHECKED") for line in lines)
            if result.returncode != 0 or not lines:
                failures.append(f"{name} at {corner}: see {log}")
    if measured == 0:
        failures.append("the SDC text sets a clock path limit, but no mode took it")
    for failure in failures:
        print(f"FAIL clock slew {failure}")
    if failures:
        sys.exit(1)
    print("PASS clock slew within the SDC's clock path limit at every corner and mode")


if __name__ == "__main__":
    main()
