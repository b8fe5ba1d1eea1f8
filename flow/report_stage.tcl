# ============================================================================
# report_stage.tcl  Timing and clock trees of a stage at one corner
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)
set stage   $::env(STAGE_NAME)
set corner  $::env(CORNERS)
set block   [ord::get_db_block]

# Routed stages are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc wire_parasitics {routed} {
  if {$routed} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
  } else {
    estimate_parasitics -placement
  }
}
wire_parasitics $routed
read_constraints
wire_parasitics $routed

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pins} -digits 1 > $reports/${stage}_setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold_$corner.rpt

set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set dbu   [$block getDefUnits]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set line [format "STAGE %s corner %s parasitics %s wns_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f cells %d cell_area_um2 %.1f" \
  $stage $corner [expr {$routed ? "extracted" : "placement"}] $wns $tns $hold $hold_tns $cells $area]
puts $line
set metrics [open $reports/${stage}_metrics_$corner.txt w]
puts $metrics $line
close $metrics

source $::env(FLOW_DIR)/clock_report.tcl

# Hold slack by endpoint, which the records set against the estimate that
# hold repair worked from
source $::env(FLOW_DIR)/hold_ends.tcl
write_hold_ends $reports/${stage}_hold_ends_$corner.txt
