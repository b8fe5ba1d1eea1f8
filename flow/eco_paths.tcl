# ============================================================================
# eco_paths.tcl  Worst paths through the nets of an ECO
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set eco_nets        {}
set eco_spares      {}
set eco_cuts        {}
set eco_connects    {}
set eco_chain_links {}
set eco_trial_edits {}
source $::env(ECO_PLAN)

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
read_constraints
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing

set corner $::env(CORNERS)
set mode   $::env(ECO_MODE)
set report $::env(ECO_DIR)/reports/paths_${mode}_$corner.rpt
file delete $report

# ----------------------------------------------------------------------------
# Setup and hold through each new net
# ----------------------------------------------------------------------------

foreach name $eco_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco_paths: no net $name"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "ECO_PATH $name mode $mode corner $corner $check unconstrained"
      continue
    }
    set path [lindex $paths 0]
    puts [format "ECO_PATH %s mode %s corner %s %s_slack_ps %.1f from %s to %s" $name $mode $corner $check \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    report_checks -through $net -path_delay $delay -digits 1 >> $report
  }
}

# ----------------------------------------------------------------------------
# Setup and hold into each spare flip-flop taken
# ----------------------------------------------------------------------------

foreach spare $eco_spares {
  set name [lindex $spare 0]
  if {![string match *_ff $name]} continue
  set pin [get_pins $name/D]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco_paths: $name/D is not timed"
    }
    set path [lindex $paths 0]
    puts [format "ECO_PATH %s/D mode %s corner %s %s_slack_ps %.1f from %s" $name $mode $corner $check \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
    report_checks -to $pin -path_delay $delay -digits 1 >> $report
  }
}
