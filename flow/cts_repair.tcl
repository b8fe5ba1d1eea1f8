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

# Every input but the two clocks drives one buffer that stands within
# port_buffer_reach of its pin (Manhattan distance from the pin to the
# buffer's centre), so that no input drives a long wire to its first cell
# and the timing model's setup and hold at the pin follow flat timing
# (specification, hand-off views). An input whose single load is already
# such a buffer keeps it; any other gets a buffer at the pin, in front of
# whatever it drove. The asynchronous resets have no hold check and so get
# none from repair.
set port_buffer_reach 20.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  lassign [$bterm getFirstPinLocation] found x y
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set box [$inst getBBox]
    set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    if {[string match BUF* [[$inst getMaster] getName]] && $reach <= $port_buffer_reach} continue
  }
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
