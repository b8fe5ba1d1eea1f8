#!/usr/bin/env python3
# ============================================================================
# rtl_files.py  RTL source list of the block for synthesis
# ============================================================================

import json
import sys
from pathlib import Path

# design.json names the sources once the block is complete; until then every
# file in rtl/ is read, the package first.
design = Path("design.json")
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    sources = sorted(Path("rtl").glob("*.sv"))
    files = [str(path) for path in sources if path.name.endswith("_pkg.sv")]
    files += [str(path) for path in sources if not path.name.endswith("_pkg.sv")]
missing = [name for name in files if not Path(name).exists()]
if missing or not files:
    sys.exit(f"rtl_files: missing sources {' '.join(missing) or 'rtl/*.sv'}")
print(" ".join(files))
