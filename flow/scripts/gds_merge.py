# ============================================================================
# gds_merge.py  GDS of the block from its DEF and cell layouts
# ============================================================================

import argparse
import pathlib
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--gds", required=True, type=pathlib.Path)
arguments = parser.parse_args()

platform = arguments.platform.resolve()
lef_dir = platform / "lef"
lef_files = [lef_dir / "asap7_tech_1x_201209.lef"]
lef_files += [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [lef_dir / "fakeram7_128x64.lef", lef_dir / "fakeram_256x128.lef"]
gds_files = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The SRAMs have no layout in the platform, so they stay as abstract cells.
black_boxes = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The platform's .lyt names its LEF relative to the folder of the DEF, so a
# run-time copy names every LEF by its full path.
source_lyt = platform / "KLayout" / "asap7.lyt"
text = source_lyt.read_text()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_entries, text, count=1)
if count != 1:
    sys.exit(f"gds_merge: no LEF entry in {source_lyt}")
text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{source_lyt.parent}</base-path>", text)
arguments.work.mkdir(parents=True, exist_ok=True)
lyt = arguments.work / "asap7.lyt"
lyt.write_text(text)

technology = db.Technology()
technology.load(str(lyt))
options = technology.load_layout_options

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(str(arguments.def_file), options)
top_cells = list(layout.each_top_cell())
if len(top_cells) != 1:
    sys.exit(f"gds_merge: the DEF gave {len(top_cells)} top cells")
top = layout.cell(top_cells[0])
print(f"read {arguments.def_file}: top cell {top.name}, {layout.cells()} cells")

# The cells that the DEF gave from their LEF abstracts are emptied, vias and
# SRAMs aside, and take their drawn layout from the platform's GDS.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or black_boxes.match(cell.name):
        continue
    cell.clear()

for gds in gds_files:
    layout.read(str(gds))
    print(f"read {gds}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

used = set()
for index in top.called_cells():
    used.add(index)
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not black_boxes.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: {len(missing)} cells have no layout: {sorted(missing)[:10]}")

# Library cells that the design does not use are dropped, and the block
# keeps every cell as an instance.
for top_index in list(layout.each_top_cell()):
    if top_index != top.cell_index():
        layout.delete_cell_rec(top_index)

options_out = db.SaveLayoutOptions()
options_out.format = "GDS2"
layout.write(str(arguments.gds), options_out)
print(f"wrote {arguments.gds}: {len(used)} cells under {top.name}, "
      f"{sum(1 for _ in top.each_inst())} instances")
