# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

set mode             shift
set clk_period       10000
set ring_clk_period  10000

source [file join [file dirname [info script]] tamega_alf.sdc]
