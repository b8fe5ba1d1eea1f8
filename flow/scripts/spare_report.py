#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare clusters of a layout and their reach
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

from pathlib import Path

from layout_files import PLATFORM_LEFS, read_def, read_lef_masters

SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_\d+)?$")
TIE_NET = re.compile(r"^spare_(\d+)_lo_\d+$")
MAX_TIE_FANOUT = 16


def net_connections(def_file):
    """Return {net: [(instance, pin)]} for the nets that touch a spare."""
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL {def_file}: no NETS section")
    nets = {}
    for entry in match.group(1).split(";"):
        head = entry.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        pins = [(instance.replace("\\", ""), pin) for instance, pin in pins]
        name = words[1].replace("\\", "")
        if TIE_NET.match(name) or any(instance.startswith("spare_") for instance, _ in pins):
            nets[name] = pins
    return nets


def input_pins(platform_dir, wanted):
    """Return {master: {input pin}} for the given masters, from the platform LEFs."""
    pins = {}
    for name in PLATFORM_LEFS:
        master = pin = None
        for line in (Path(platform_dir) / "lef" / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in wanted else None
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                pins.setdefault(master, set()).add(pin)
            elif master and pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins.get(master, set()).discard(pin)
    return pins


def centre(component, masters):
    width, height, _ = masters[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--reference", required=True, help="DEF of the stage that placed the spares")
    parser.add_argument("--bound-um", type=float, required=True,
                        help="largest distance from a register to a spare flip-flop and a spare gate")
    parser.add_argument("--share-pct", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="bounds of the spares' share of the standard-cell area")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = read_lef_masters(arguments.platform)
    layout = read_def(arguments.def_file)
    reference = read_def(arguments.reference)
    failures = []

    spares = {c["name"]: c for c in layout.components if c["name"].startswith("spare_")}
    placed = {c["name"]: c for c in reference.components if c["name"].startswith("spare_")}
    if not placed:
        sys.exit(f"FAIL {arguments.reference} holds no spare cell")

    # Spares as placed
    for name, first in placed.items():
        now = spares.get(name)
        if now is None:
            failures.append(f"{name} was removed")
            continue
        for key in ("master", "x", "y", "orient"):
            if now.get(key) != first.get(key):
                failures.append(f"{name} {key} changed from {first.get(key)} to {now.get(key)}")
        if now["status"] != "FIXED":
            failures.append(f"{name} is {now['status']}, not fixed")
    for name in spares.keys() - placed.keys():
        failures.append(f"{name} was added after the spares were placed")

    # Inputs tied, outputs free
    nets = net_connections(arguments.def_file)
    tied = defaultdict(set)
    for net, pins in nets.items():
        tie = TIE_NET.match(net)
        drivers = [instance for instance, pin in pins if pin in ("L", "H")]
        for instance, pin in pins:
            if not instance.startswith("spare_"):
                failures.append(f"net {net} reaches {instance}/{pin}, outside the spares")
                continue
            if tie is None:
                failures.append(f"spare pin {instance}/{pin} is on the logic net {net}")
            elif not instance.startswith(f"spare_{tie.group(1)}_"):
                failures.append(f"tie net {net} reaches another cluster's {instance}/{pin}")
            else:
                tied[instance].add(pin)
        if tie and (len(drivers) != 1 or len(pins) - 1 > MAX_TIE_FANOUT):
            failures.append(f"tie net {net} has {len(drivers)} drivers and {len(pins) - 1} loads")
    inputs = input_pins(arguments.platform, {c["master"] for c in spares.values()})
    for name, component in spares.items():
        kind = SPARE.match(name)
        if kind is None:
            failures.append(f"{name} does not follow the spare naming")
            continue
        if kind.group(2) == "tie":
            continue
        expected = inputs.get(component["master"])
        if not expected:
            failures.append(f"{name}: no input pins of {component['master']} in the LEF")
        for pin in sorted((expected or set()) - tied[name]):
            failures.append(f"{name}/{pin} is not tied")

    # Reach from the registers
    flops = [centre(c, masters) for name, c in spares.items() if name.endswith("_ff")]
    gates = [centre(c, masters) for name, c in spares.items()
             if not name.endswith("_ff") and "_tie_" not in name]
    reach = {"flip-flop": defaultdict(list), "gate": defaultdict(list)}
    for component in layout.components:
        if not component["master"].startswith("SDFH") or component["name"].startswith("spare_"):
            continue
        if component.get("x") is None:
            continue
        x, y = centre(component, masters)
        unit = component["name"].split(".")[0]
        for kind, points in (("flip-flop", flops), ("gate", gates)):
            reach[kind][unit].append(min(abs(x - px) + abs(y - py) for px, py in points))

    clusters = {SPARE.match(name).group(1) for name in spares if SPARE.match(name)}
    kinds = Counter(c["master"] for c in spares.values())
    area = sum(masters[c["master"]][0] * masters[c["master"]][1] for c in spares.values())
    cells = sum(masters[c["master"]][0] * masters[c["master"]][1] for c in layout.components
                if not c["name"].startswith("spare_") and c["master"] in masters
                and masters[c["master"]][2] == "CORE"
                and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    share = 100.0 * area / cells
    print(f"SPARES clusters {len(clusters)} cells {len(spares)} area_um2 {area:.1f} "
          f"share_of_cells_pct {share:.2f}")
    low, high = arguments.share_pct
    if not low <= share <= high:
        failures.append(f"the spares take {share:.2f}% of the standard-cell area, "
                        f"outside {low:g}% to {high:g}%")
    for master, count in sorted(kinds.items()):
        print(f"SPARES kind {master} {count}")
    for kind in ("flip-flop", "gate"):
        every = [d for distances in reach[kind].values() for d in distances]
        if not every:
            sys.exit("FAIL no register found in the layout")
        print(f"SPARES reach {kind} max_um {max(every):.1f} mean_um {sum(every) / len(every):.1f} "
              f"registers {len(every)} bound_um {arguments.bound_um:.1f}")
        for unit, distances in sorted(reach[kind].items()):
            print(f"SPARES reach {kind} unit {unit} max_um {max(distances):.1f} registers {len(distances)}")
        if max(every) > arguments.bound_um:
            failures.append(f"a register lies {max(every):.1f} um from the nearest spare {kind}, "
                            f"beyond {arguments.bound_um:.1f} um")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"SPARES FAIL {len(failures)} findings")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
