# ============================================================================
# repair_timing.tcl  Setup repair at the slow corner on ideal clocks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage 3_5_repair_timing
