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
set ends   $::env(ECO_DIR)/reports/endpoints_${mode}_$corner.txt

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Start database: the same endpoints before the change
# ----------------------------------------------------------------------------

# Run on the start (ECO_BEFORE = 1), the script reads the endpoints that the
# change's run listed and adds each one's slack before the change.
if {[info exists ::env(ECO_BEFORE)] && $::env(ECO_BEFORE)} {
  set input [open $ends]
  set lines [split [string trim [read $input]] \n]
  close $input
  set output [open $ends.before w]
  foreach line $lines {
    lassign $line net check endpoint after
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay -group_path_count 1]
    set before [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "unconstrained"}]
    puts $output "$net $check $endpoint $after $before"
  }
  close $output
  puts "ECO_BEFORE [llength $lines] endpoints mode $mode corner $corner -> $ends.before"
  exit
}

file delete $report
set output [open $ends w]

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

    # Every endpoint reached through the net, for the slack before and after
    foreach end_path [find_timing_paths -through $net -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      puts $output [format "%s %s %s %.1f" $name $check [get_full_name [$end_path endpoint]] \
                      [sta::time_sta_ui [$end_path slack]]]
    }
  }
}
close $output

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
