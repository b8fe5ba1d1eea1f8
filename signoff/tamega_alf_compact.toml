# ============================================================================
# tamega_alf_compact.toml  Sign-off configuration of the compact derivative
# ============================================================================

# The 1.125 GHz block in the smaller outline: the derivative's limits and
# the settings that every configuration shares. The block's clock, design
# description and synthesized netlist are its own too.
include = ["signoff/tamega_alf_compact.limits.toml", "signoff/tamega_alf_shared.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The block's synthesized netlist, and the routed DEF and GDS that
# make GRADE=compact writes. make leakage-before times and powers the same
# layout built without threshold swaps (-D layout=flow_before).
[vars]
layout = "flow"

[files]
synth = "build/flow/synth/tamega_alf.v"
def   = "build/compact/$layout/final/tamega_alf.def"
gds   = "build/compact/$layout/final/tamega_alf.gds"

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

# The derivative's own abstract and timing models, kept under its name
[[rebuilt]]
committed = "views/tamega_alf_compact.lef"
built     = "build/compact/views/tamega_alf_compact.lef"

[[rebuilt]]
committed = "views/tamega_alf_compact_SS.lib"
built     = "build/compact/views/tamega_alf_compact_SS.lib"

[[rebuilt]]
committed = "views/tamega_alf_compact_TT.lib"
built     = "build/compact/views/tamega_alf_compact_TT.lib"

[[rebuilt]]
committed = "views/tamega_alf_compact_FF.lib"
built     = "build/compact/views/tamega_alf_compact_FF.lib"
