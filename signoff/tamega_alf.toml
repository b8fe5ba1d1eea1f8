# ============================================================================
# tamega_alf.toml  Sign-off configuration of the block
# ============================================================================

include = ["signoff/tamega_alf.limits.toml", "signoff/tamega_alf_shared.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The synthesized netlist, and the routed DEF and GDS that make writes.
# make leakage-before times and powers the same layout built without
# threshold swaps (-D layout=flow_before).
[vars]
layout = "flow"

[files]
synth = "build/$layout/synth/tamega_alf.v"
def   = "build/$layout/final/tamega_alf.def"
gds   = "build/$layout/final/tamega_alf.gds"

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
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing models that make views writes, kept in views/
# (each model named, since the grade's models share the prefix)
[[rebuilt]]
committed = "views/tamega_alf.lef"
built     = "build/views/tamega_alf.lef"

[[rebuilt]]
committed = "views/tamega_alf_SS.lib"
built     = "build/views/tamega_alf_SS.lib"

[[rebuilt]]
committed = "views/tamega_alf_TT.lib"
built     = "build/views/tamega_alf_TT.lib"

[[rebuilt]]
committed = "views/tamega_alf_FF.lib"
built     = "build/views/tamega_alf_FF.lib"

