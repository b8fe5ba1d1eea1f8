# ============================================================================
# tapcell.tcl  Row cuts at the macros, well taps and end caps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Rows stop one halo short of each macro; taps stand 25 um apart in a
# checkerboard, which keeps every cell within the 30 um rule on both wells.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $::env(MACRO_ROW_HALO) \
  -halo_width_y   $::env(MACRO_ROW_HALO)

save_stage 2_3_taps
