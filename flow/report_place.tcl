# ============================================================================
# report_place.tcl  Timing, area and netlist of the placed design
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pins} -digits 1 > $reports/$::env(STAGE_NAME)_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$::env(STAGE_NAME)_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$::env(STAGE_NAME)_setup_ends.rpt
check_setup -verbose > $reports/$::env(STAGE_NAME)_check_setup.rpt

set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set metrics [open $reports/$::env(STAGE_NAME)_metrics.txt w]
puts $metrics [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\ncell_area_um2 %.1f" \
  $wns $tns $hold $cells $area]
close $metrics
puts [format "PLACED wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f" \
  $wns $tns $hold $cells $area]

if {[info exists ::env(PNR_REPORT_HOOK)] && $::env(PNR_REPORT_HOOK) ne ""} {
  source $::env(PNR_REPORT_HOOK)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/$::env(STAGE_NAME).v
