# ============================================================================
# final.tcl  Final database, DEF and netlist of the routed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set final_dir $::env(FINAL_DIR)
set top       $::env(DESIGN_TOP)

# Written before any extraction, which drops the router's patches.
write_db  $final_dir/$top.odb
write_def $final_dir/$top.def

# Taps and fillers hold no logic and stay out of the netlist.
set empty_cells {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
  lappend empty_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $empty_cells $final_dir/$top.v
