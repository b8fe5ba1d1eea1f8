# ============================================================================
# detail_place.tcl  Legal placement in the rows
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

detailed_placement
check_placement -verbose

save_stage 3_4_detail_place
