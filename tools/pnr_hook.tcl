# ============================================================================
# pnr_hook.tcl  Settings of the layout tool for every stage
# ============================================================================

# Effort of placement and repair; high takes two to six times as long.
set_effort $::env(PNR_EFFORT)

# Repairs rebuild cones from their own leaves alone, which keeps the
# equivalence proof of the placed netlist short.
set_opt_config -keep_cones 1
