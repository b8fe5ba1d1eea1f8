# ============================================================================
# cts_repair.tcl  Setup and hold repair behind the clock trees
# ============================================================================

# The constraints are read with the trees built, so that the port budgets
# count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# The shift paths from each QN to the next SI need hold repair as well, so
# scan_en is left free here. Both values are then timed at once, and the
# port of scan_en has no delay in the functional constraints.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# An input that drives logic straight from its pin takes a buffer beside the
# port. The asynchronous resets have no hold check and so get none from
# repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [$block getDefUnits]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Repair would otherwise take the buffer out again or move loads back
  # onto the port's net.
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  puts "PORT buffer on [$bterm getName]"
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold, which the buffers take from the
# soft halo left along each macro's pin edge.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 4_3_cts_repair
