# ============================================================================
# tamega_alf_compact_leakage.toml  Sign-off of the derivative after threshold swaps
# ============================================================================

include = "signoff/tamega_alf_compact.toml"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The threshold swaps change cell masters alone. From the routed database
# before them the logic differs only in cell sizes, no cell moves, the clock
# trees, ports, pins and outline stay, and no wire or via changes on any
# routing layer.
[frozen]
start  = "build/compact/flow/layout/5_2_detail_route.def"
keep   = ["logic", "ports", "pin_order", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "leakage recovery swaps flavours of the same footprint on the routed database"
