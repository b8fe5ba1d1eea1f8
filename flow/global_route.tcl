# ============================================================================
# global_route.tcl  Global routing on M2 to M7 with repair on its wires
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# M1 carries the rails and the pins inside the cells; signals start on M2.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock M4-M7

global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/5_1_global_route.guide -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# Shift paths keep their hold repair, as behind the tree.
unset_case_analysis [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

# The repaired cells are routed again with the rest.
global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/5_1_global_route.guide -verbose

estimate_parasitics -global_routing

# The new routes move the clock arrivals at the leaves, so an end that the
# repair left just above the margin can fall below it (2.9 ps in run
# hold-01). Hold is then repaired again on these routes, and only the nets
# that the repair touched are routed once more.
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/5_1_global_route_congestion.rpt
  write_guides $::env(RESULTS_DIR)/5_1_global_route.guide
  estimate_parasitics -global_routing
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source $::env(FLOW_DIR)/hold_ends.tcl
write_hold_ends $reports/5_1_global_route_hold_ends.txt

save_stage 5_1_global_route
