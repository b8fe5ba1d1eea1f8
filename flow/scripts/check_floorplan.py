#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from layout_files import read_def, read_lef_masters

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RATIO = 1.5
UNIT_CHANNEL_UM = 25.0
CHANNEL_TOLERANCE_UM = 3.0
FLUSH_UM = 0.1
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

# Macro: edge it is flush with, and its orientation (MY is FN in DEF).
MACROS = {
    "u_win_buf0": ("north", "FN"),
    "u_win_buf1": ("north", "N"),
    "u_corr_mem0": ("south", "FN"),
    "u_corr_mem1": ("south", "N"),
    "u_solve_mem": ("south", "N"),
    "u_esao_mem0": ("south", "FN"),
    "u_esao_mem1": ("south", "N"),
}


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def read_pin_order(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "group":
            groups.append({"edge": words[1], "span": (float(words[2]), float(words[3])),
                           "layers": words[4:], "ports": []})
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            groups[-1]["ports"] += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        else:
            groups[-1]["ports"].append(line)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.platform)
    layout = read_def(arguments.def_file)
    failures = []
    x0, y0, x1, y1 = layout.die
    margin = arguments.core_margin
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # Outline
    ratio = (x1 - x0) / (y1 - y0)
    if abs(ratio - ASPECT_RATIO) > 0.02:
        failures.append(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um is {ratio:.3f}:1, not 3:2 with the long side north")

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components:
        if component["master"] not in masters:
            failures.append(f"{component['master']} has no LEF size")
            continue
        width, height, kind = masters[component["master"]]
        if not component["master"].startswith(("FILLER", "DECAP")):
            used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization_pct {utilization:.2f}")
    if abs(utilization - arguments.utilization) > arguments.tolerance:
        failures.append(f"utilization {utilization:.2f}% is off {arguments.utilization:.0f}% "
                        f"by more than {arguments.tolerance:.1f} points")

    # Macros
    boxes = {}
    for component in layout.components:
        if component["master"].startswith("fakeram"):
            match = re.search(r"(u_\w+?)\.u_macro$", component["name"])
            unit = match.group(1) if match else component["name"]
            width, height, _ = masters[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[unit] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if component["status"] != "FIXED":
                failures.append(f"macro {unit} is {component['status']}, not FIXED")
            if unit in MACROS and component["orient"] != MACROS[unit][1]:
                failures.append(f"macro {unit} is {component['orient']}, not {MACROS[unit][1]}")
    for unit, (edge, _) in MACROS.items():
        if unit not in boxes:
            failures.append(f"macro {unit} is missing")
            continue
        bx0, by0, bx1, by1 = boxes[unit]
        if edge == "south" and abs(by0 - core[1]) > FLUSH_UM:
            failures.append(f"macro {unit} stands {by0 - core[1]:.3f} um off the south edge")
        if edge == "north" and abs(core[3] - by1) > FLUSH_UM:
            failures.append(f"macro {unit} stands {core[3] - by1:.3f} um off the north edge")
    if len(boxes) == len(MACROS) and not failures:
        checks = [
            (abs(boxes["u_corr_mem0"][0] - core[0]) <= FLUSH_UM, "u_corr_mem0 is not at the west edge"),
            (abs(core[2] - boxes["u_esao_mem1"][2]) <= FLUSH_UM, "u_esao_mem1 is not at the east edge"),
            (abs(boxes["u_corr_mem1"][0] - boxes["u_corr_mem0"][2] - UNIT_CHANNEL_UM) <= CHANNEL_TOLERANCE_UM,
             "the fold channel is not about 25 um wide"),
            (abs(boxes["u_esao_mem1"][0] - boxes["u_esao_mem0"][2] - UNIT_CHANNEL_UM) <= CHANNEL_TOLERANCE_UM,
             "the ESAO channel is not about 25 um wide"),
            (abs((boxes["u_solve_mem"][0] + boxes["u_solve_mem"][2]) / 2 - (core[0] + core[2]) / 2)
             <= 0.05 * (core[2] - core[0]), "u_solve_mem is not at the south centre"),
            (boxes["u_win_buf0"][2] < boxes["u_win_buf1"][0], "u_win_buf0 is not west of u_win_buf1"),
        ]
        failures += [message for passed, message in checks if not passed]

    # Keep-outs
    for unit, (bx0, by0, bx1, by1) in boxes.items():
        halos = [blockage for blockage in layout.blockages
                 if blockage["component"] and blockage["component"].replace("\\", "").endswith(f"{unit}.u_macro")]
        covered = any(blockage["soft"] and blockage["box"][0] <= max(core[0], bx0 - arguments.halo) + 1e-3
                      and blockage["box"][2] >= min(core[2], bx1 + arguments.halo) - 1e-3
                      for blockage in halos)
        if not covered:
            failures.append(f"macro {unit} has no soft halo of {arguments.halo} um")
    if len(boxes) == len(MACROS):
        channels = {
            "u_fold": (boxes["u_corr_mem0"][2] + arguments.halo, core[1],
                       boxes["u_corr_mem1"][0] - arguments.halo, boxes["u_corr_mem0"][3]),
            "u_esao": (boxes["u_esao_mem0"][2] + arguments.halo, core[1],
                       boxes["u_esao_mem1"][0] - arguments.halo, boxes["u_esao_mem0"][3]),
        }
        for unit, (cx0, cy0, cx1, cy1) in channels.items():
            for blockage in layout.blockages:
                bx0, by0, bx1, by1 = blockage["box"]
                if bx0 < cx1 - 1e-3 and cx0 < bx1 - 1e-3 and by0 < cy1 - 1e-3 and cy0 < by1 - 1e-3:
                    failures.append(f"a placement blockage lies in the {unit} channel")
                    break

    # Pins
    pins = {pin["name"]: pin for pin in layout.pins}
    listed = set()
    for group in read_pin_order(arguments.pin_order):
        along = []
        for port in group["ports"]:
            listed.add(port)
            pin = pins.get(port)
            if pin is None or "x" not in pin:
                failures.append(f"port {port} is not placed")
                continue
            if group["edge"] == "north" and abs(pin["y"] - y1) > 0.1:
                failures.append(f"port {port} is not on the north edge")
            if group["edge"] == "west" and abs(pin["x"] - x0) > 0.1:
                failures.append(f"port {port} is not on the west edge")
            if not set(pin["layers"]) <= set(group["layers"]) or not pin["layers"]:
                failures.append(f"port {port} is on {' '.join(pin['layers'])}, not {' '.join(group['layers'])}")
            along.append(pin["x"] if group["edge"] == "north" else pin["y"])
        if along != sorted(along):
            failures.append(f"ports of the {group['edge']} group starting {group['ports'][0]} are out of order")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                failures.append(f"supply pin {name} is on {' '.join(sorted(set(pin['layers'])))}, not M9")
        elif name not in listed:
            failures.append(f"port {name} is not in the pin order")
        elif any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in pin["layers"]):
            failures.append(f"signal pin {name} lies above M7")
    if not any(pin["use"] == "POWER" for pin in pins.values()):
        failures.append("the layout has no supply pin")

    # Routing layers
    for layer in layout.routing_layers:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            failures.append(f"signal wires run on {layer}")
    settings = "\n".join(path.read_text() for path in Path(arguments.flow_dir).glob("*.tcl"))
    ranges = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", settings)
    if not ranges:
        failures.append("the flow sets no signal routing layers")
    for low, high, clock_low, clock_high in ranges:
        if int(high) > TOP_SIGNAL_LAYER or (clock_high and int(clock_high) > TOP_SIGNAL_LAYER):
            failures.append(f"the flow routes signals up to M{max(int(high), int(clock_high or 0))}")
    supply_layers = set(re.findall(r"add_pdn_stripe\s.*-layer\s+(M\d+)", settings))
    if not SUPPLY_LAYERS <= supply_layers:
        failures.append(f"the power grid lacks straps on {' '.join(sorted(SUPPLY_LAYERS - supply_layers))}")

    # Scan
    flops = [component for component in layout.components
             if re.match(r"(DFF|SDF|DHL|DLL)", component["master"])]
    plain = [component for component in flops if not component["master"].startswith("SDFH")]
    print(f"flops {len(flops)} scan {len(flops) - len(plain)}")
    if not flops:
        failures.append("the layout holds no flip-flop")
    for component in plain[:10]:
        failures.append(f"flop {component['name']} is {component['master']}, not SDFH")
    if len(plain) > 10:
        failures.append(f"{len(plain) - 10} more flops are not SDFH")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS floorplan and scan")


if __name__ == "__main__":
    main()
