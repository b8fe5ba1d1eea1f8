# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

set mode             func
set clk_period       889
set ring_clk_period  5000

source [file join [file dirname [info script]] tamega_alf.sdc]
