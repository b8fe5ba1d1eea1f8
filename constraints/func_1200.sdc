# ============================================================================
# func_1200.sdc  Functional mode constraints of the 1.2 GHz speed grade
# ============================================================================

# The grade differs from the block in the core clock period alone; port
# budgets, uncertainties, derates and exceptions are the shared file's.

set mode             func
set clk_period       833
set ring_clk_period  5000

source [file join [file dirname [info script]] tamega_alf.sdc]
