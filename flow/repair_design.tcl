# ============================================================================
# repair_design.tcl  Slew, load and fanout repair after global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

# scan_en is under case analysis in the functional constraints and still
# needs a buffer tree to its thousands of scan enables.
repair_design -case_ports

save_stage 3_3_repair_design
