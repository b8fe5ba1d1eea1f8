# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/spares.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

save_stage 3_1_global_place
