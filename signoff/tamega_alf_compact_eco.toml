# ============================================================================
# tamega_alf_compact_eco.toml  Sign-off of an ECO on the derivative
# ============================================================================

# The derivative's limits and shared settings, on the layout that make eco
# writes for one change (-D eco=NAME). Run with --only timing, layout,
# decks and frozen; the change's function is proved by make
# eco-equivalence against the patched RTL.
include = ["signoff/tamega_alf_compact.limits.toml", "signoff/tamega_alf_shared.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

[vars]
eco   = "ring_update_edge"
start = "build/compact/flow/final/tamega_alf.def"

[files]
def = "build/compact/flow/eco/$eco/tamega_alf.def"
gds = "build/compact/flow/eco/$eco/tamega_alf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The change takes spare cells that stand placed in the start database and
# rewires them on M1 to M7: no cell moves, the ports, pins, pin order and
# outline stay, and the power grid above M7 keeps every wire and via. The
# logic changes by design, so it is not frozen.
[frozen]
start  = "$start"
keep   = ["placement", "ports", "pin_order", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "a metal-only ECO rewires spare cells of the routed block"
