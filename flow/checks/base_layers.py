#!/usr/bin/env python3
# ============================================================================
# base_layers.py  Base layers and cells unchanged by a metal-only ECO
# ============================================================================

import argparse
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db

# Layers M1 to M9 and the vias above M1 may change; every other layer of the
# kit's table lies below the first routing metal or marks cells and the die.
METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_table(path):
    """Layer number to name, from the platform's layer properties."""
    text = Path(path).read_text()
    names = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)[^<]*</name>", text):
        names.setdefault(int(number), name)
    if not names:
        sys.exit(f"base_layers: no layers in {path}")
    return names


def top_of(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"base_layers: {path} has {len(tops)} top cells")
    return layout, layout.cell(tops[0])


def xor_layers(job):
    """Polygons of the XOR on each layer, hierarchical, in one process."""
    start_gds, eco_gds, layers, threads = job
    start, start_top = top_of(start_gds)
    eco, eco_top = top_of(eco_gds)
    store = db.DeepShapeStore()
    store.threads = threads
    counts = {}
    for layer, datatype in layers:
        regions = []
        for layout, top in ((start, start_top), (eco, eco_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        counts[(layer, datatype)] = (difference.count(), difference.area() * start.dbu ** 2)
    return counts


def components(path):
    """Each component of a DEF: master, place and orientation."""
    cells = {}
    inside = False
    pending = ""
    for line in Path(path).open():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         pending, re.S)
        name_only = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif name_only:
            cells[name_only.group(1)] = (name_only.group(2), None, None, None)
        pending = ""
    if not cells:
        sys.exit(f"base_layers: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("start_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    arguments = parser.parse_args()

    names = layer_table(arguments.layers)
    lines = []
    failed = False

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------

    start_cells = components(arguments.start_def)
    eco_cells = components(arguments.eco_def)
    for name in sorted(start_cells.keys() - eco_cells.keys()):
        lines.append(f"removed {name} {start_cells[name][0]}")
    for name in sorted(eco_cells.keys() - start_cells.keys()):
        lines.append(f"added {name} {eco_cells[name][0]}")
    for name in sorted(start_cells.keys() & eco_cells.keys()):
        before, after = start_cells[name], eco_cells[name]
        if before[0] != after[0]:
            lines.append(f"resized {name} {before[0]} -> {after[0]}")
        if before[1:] != after[1:]:
            lines.append(f"moved {name} {before[1:]} -> {after[1:]}")
    cell_faults = len(lines)
    failed |= cell_faults > 0
    print(f"BASE cells {len(start_cells)} start {len(eco_cells)} eco, "
          f"{cell_faults} added, removed, resized or moved")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    present = set()
    for path in (arguments.start_gds, arguments.eco_gds):
        layout, _ = top_of(path)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    ordered = sorted(present)
    workers = max(1, min(arguments.threads, len(ordered)))
    jobs = [(arguments.start_gds, arguments.eco_gds, ordered[part::workers], 1) for part in range(workers)]
    counts = {}
    with multiprocessing.Pool(workers) as pool:
        for result in pool.map(xor_layers, jobs):
            counts.update(result)

    changed_metal = []
    for layer, datatype in ordered:
        name = names.get(layer, f"layer{layer}")
        polygons, area = counts[(layer, datatype)]
        base = not METAL.match(name)
        state = "equal" if polygons == 0 else "changed"
        lines.append(f"layer {layer}/{datatype} {name} {'base' if base else 'metal'} {state} "
                     f"xor_polygons {polygons} xor_area_um2 {area:.4f}")
        if polygons and base:
            failed = True
        if polygons and not base and name not in changed_metal:
            changed_metal.append(name)

    base_layers = sorted({names.get(layer, f"layer{layer}") for layer, _ in ordered
                          if not METAL.match(names.get(layer, f"layer{layer}"))})
    changed_base = sorted({names.get(layer, f"layer{layer}") for (layer, datatype), (polygons, _) in counts.items()
                           if polygons and not METAL.match(names.get(layer, f"layer{layer}"))})
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"BASE layers compared {' '.join(base_layers)}")
    print(f"BASE layers changed {' '.join(changed_base) or 'none'}")
    print(f"BASE metal and via layers changed {' '.join(changed_metal) or 'none'}")
    print(f"BASE LAYERS {'FAIL' if failed else 'PASS'} (report {arguments.report})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
