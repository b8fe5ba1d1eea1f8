#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py  A netlist copy with one gate changed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(SDFH|DFFH)")

# Each changed cell keeps its pins: AND2 and OR2 trade function at the same
# drive, and an inverter becomes a buffer or the reverse.
SWAPS = [
    (re.compile(r"^AND2(x\d+_ASAP7_75t_\w+)$"), r"OR2\1"),
    (re.compile(r"^OR2(x\d+_ASAP7_75t_\w+)$"), r"AND2\1"),
    (re.compile(r"^INVx\d+(_ASAP7_75t_\w+)$"), r"BUFx2\1"),
    (re.compile(r"^BUFx\d+f?(_ASAP7_75t_\w+)$"), r"INVx2\1"),
]


def fail(message):
    sys.exit(f"netlist_fault: {message}")


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(2), match.group(4).strip()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(6))}
        cells[name] = (master, pins, match)
    return cells


def swapped(master):
    for pattern, replacement in SWAPS:
        if pattern.match(master):
            return pattern.sub(replacement, master)
    return None


def cone(cells, register, depth):
    """Gates of the register's data cone at the given depth or more, nearest first."""
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    if register not in cells:
        fail(f"no register {register}")
    found = {}
    frontier = [(cells[register][1]["D"], 0)]
    while frontier:
        net, level = frontier.pop(0)
        name = drivers.get(net)
        if name is None or name in found:
            continue
        master, pins, _ = cells[name]
        found[name] = level
        if REGISTER.match(master):
            continue
        frontier += [(net, level + 1) for pin, net in pins.items() if pin not in OUTPUTS]
    return sorted((level, name) for name, level in found.items()
                  if level >= depth and not REGISTER.match(cells[name][0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=["output", "lane"])
    parser.add_argument("--port", default="res_data[0]")
    parser.add_argument("--register", default="\\u_lane[7].u_lane.partial_low[8]$_DFF_P_")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    cells = read_cells(text)

    # The cell that drives the output port, or the first gate at the depth
    # asked in the register's cone that has a twin of other function
    if arguments.fault == "output":
        port = arguments.port
        names = [name for name, (_, pins, _) in cells.items()
                 if any(pin in OUTPUTS and net in (port, f"\\{port}") for pin, net in pins.items())]
        if len(names) != 1 or not swapped(cells[names[0]][0]):
            fail(f"{port} is not driven by one inverter or buffer")
        target = names[0]
        where = f"drives {port}"
    else:
        choices = [(level, name) for level, name in cone(cells, arguments.register, arguments.depth)
                   if swapped(cells[name][0]) and cells[name][0].startswith(("AND2", "OR2"))]
        if not choices:
            fail(f"no AND2 or OR2 at depth {arguments.depth} or more before {arguments.register}")
        level, target = choices[0]
        where = f"{level} gates before {arguments.register}"

    master, _, match = cells[target]
    changed = swapped(master)
    text = text[:match.start(2)] + changed + text[match.end(2):]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"netlist_fault: {arguments.fault}, {target} {master} to {changed}, {where}")


if __name__ == "__main__":
    main()
