#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Run-time copy of the kit's cell models
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")

# Register and latch outputs get a clock-to-output delay (ns, the models'
# unit). The netlist has a clock tree and clock gates with no delay, so
# without it a register clocked a few delta cycles late would take the value
# that its neighbour has just stored.
OUTPUT_DELAY_NS = 0.02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source_dir = Path(arguments.platform) / "verilog" / "stdcell"
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [source_dir / "empty.v"]
    kinds = {re.sub(r"_RVT_.*", "", path.name) for path in sources}
    if not {"asap7sc7p5t_SEQ", "asap7sc7p5t_SIMPLE", "asap7sc7p5t_INVBUF"} <= kinds:
        sys.exit(f"FAIL {source_dir} lacks the sequential, simple or buffer models")

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*)(buf|not) \((Q|QN), ", rf"\1\2 #({OUTPUT_DELAY_NS}) (\3, ",
                                  text, flags=re.MULTILINE)
            if count == 0:
                sys.exit(f"FAIL {source.name}: no register output found to delay")
        for vt in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target = out_dir / f"{source.stem}_{vt}.v"
            target.write_text(renamed)
            written.append(target)

    (out_dir / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"wrote {len(written)} model files to {out_dir}")


if __name__ == "__main__":
    main()
