#!/usr/bin/env python3
# ============================================================================
# final_pins.py  Pin order, sides and layers of the final layout
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_pin_order  # noqa: E402
from layout_files import read_def  # noqa: E402

EDGE_UM = 0.1
SPAN_UM = 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    if not Path(arguments.def_file).is_file():
        sys.exit(f"FAIL {arguments.def_file} is missing")
    layout = read_def(arguments.def_file)
    pins = {pin["name"]: pin for pin in layout.pins if pin["use"] not in ("POWER", "GROUND")}
    x0, y0, x1, y1 = layout.die
    margin = arguments.core_margin
    failures = []
    listed = []

    # Each group: its edge, its span of the core, its layers in turn, its order
    for group in read_pin_order(arguments.pin_order):
        edge = group["edge"]
        if edge == "north":
            low, high = x0 + margin, x1 - margin
        elif edge == "west":
            low, high = y0 + margin, y1 - margin
        else:
            failures.append(f"the pin order names edge {edge}")
            continue
        start = low + group["span"][0] * (high - low) - SPAN_UM
        end = low + group["span"][1] * (high - low) + SPAN_UM
        along = []
        for index, port in enumerate(group["ports"]):
            listed.append(port)
            pin = pins.get(port)
            if pin is None or "x" not in pin:
                failures.append(f"port {port} is not placed")
                continue
            at_edge = abs(pin["y"] - y1) if edge == "north" else abs(pin["x"] - x0)
            position = pin["x"] if edge == "north" else pin["y"]
            layer = group["layers"][index % len(group["layers"])]
            if at_edge > EDGE_UM:
                failures.append(f"port {port} is not on the {edge} edge")
            if not start <= position <= end:
                failures.append(f"port {port} at {position:.2f} um lies outside its span "
                                f"{start + SPAN_UM:.2f} to {end - SPAN_UM:.2f} um")
            if set(pin["layers"]) != {layer}:
                failures.append(f"port {port} is on {' '.join(pin['layers']) or 'no layer'}, not {layer}")
            along.append(position)
        if any(second <= first for first, second in zip(along, along[1:])):
            failures.append(f"ports of the {edge} group from {group['ports'][0]} are out of order")

    # Every port once
    for port in sorted(set(listed)):
        if listed.count(port) > 1:
            failures.append(f"port {port} is listed {listed.count(port)} times")
    for port in sorted(set(pins) - set(listed)):
        failures.append(f"port {port} is not in the pin order")

    print(f"ports {len(pins)} listed {len(listed)}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS pin order, sides and layers")


if __name__ == "__main__":
    main()
