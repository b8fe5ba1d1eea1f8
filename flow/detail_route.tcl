# ============================================================================
# detail_route.tcl  Detailed routing and antenna check
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)

estimate_parasitics -placement
read_constraints

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set guides $::env(RESULTS_DIR)/5_1_global_route.guide
if {[file exists $guides]} {
  read_guides $guides
}
detailed_route -output_drc $reports/5_2_detail_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check is expected
# to find nothing; a violation found is repaired and the router runs again.
set antennas [check_antennas -report_file $reports/5_2_detail_route_antenna.rpt]
puts "ROUTE antenna_violations $antennas"
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/5_2_detail_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_2_detail_route_antenna.rpt]
  puts "ROUTE antenna_violations_after_repair $antennas"
}

save_stage 5_2_detail_route
