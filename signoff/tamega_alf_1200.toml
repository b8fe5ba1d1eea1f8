# ============================================================================
# tamega_alf_1200.toml  Sign-off configuration of the 1.2 GHz speed grade
# ============================================================================

# The same block with the core clock at 833 ps: the grade's limits and the
# settings that both grades share. The design description is the block's
# with the grade's clock, written by make (flow/scripts/grade_design.py).
include = ["signoff/tamega_alf_1200.limits.toml", "signoff/tamega_alf_shared.toml"]
design  = "build/1200/design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The grade's synthesized netlist, and the routed DEF and GDS that
# make GRADE=1200 writes. make leakage-before times and powers the same
# layout built without threshold swaps (-D layout=flow_before).
[vars]
layout = "flow"

[files]
synth = "build/1200/$layout/synth/tamega_alf.v"
def   = "build/1200/$layout/final/tamega_alf.def"
gds   = "build/1200/$layout/final/tamega_alf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The grade's abstract equals the block's, as the outline, pins and layers
# are the same; its timing models are kept under the grade's name.
[[rebuilt]]
committed = "views/tamega_alf.lef"
built     = "build/1200/views/tamega_alf_1200.lef"

[[rebuilt]]
committed = "views/tamega_alf_1200_SS.lib"
built     = "build/1200/views/tamega_alf_1200_SS.lib"

[[rebuilt]]
committed = "views/tamega_alf_1200_TT.lib"
built     = "build/1200/views/tamega_alf_1200_TT.lib"

[[rebuilt]]
committed = "views/tamega_alf_1200_FF.lib"
built     = "build/1200/views/tamega_alf_1200_FF.lib"
