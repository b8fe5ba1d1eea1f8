# ============================================================================
# fill.tcl  Filler cells in every row, taps kept
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each gap takes the fillers of its neighbours' threshold implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 5_4_fill
