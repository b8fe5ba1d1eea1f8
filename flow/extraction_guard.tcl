# ============================================================================
# extraction_guard.tcl  Leakage stage's extraction against sign-off's
# ============================================================================

# Times the routed database once with the leakage stage's extraction and
# once with the sign-off command's parasitics of the final layout, at one
# corner in functional mode, and compares the setup slack endpoint by
# endpoint (sign-off less stage). The stage may rate a path safe by at most
# its guard, so the check fails when the stage reads more than GUARD_PS of
# slack above the command's at any endpoint near the worst.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set guard   $::env(GUARD_PS)
set window  $::env(GUARD_WINDOW_PS)

# ----------------------------------------------------------------------------
# Endpoint slacks under one set of parasitics
# ----------------------------------------------------------------------------

proc endpoint_slacks {floor} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $floor] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
read_constraints
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
set stage_worst [worst_slack -max]
set stage [endpoint_slacks [expr {$stage_worst + $window}]]

read_spef $::env(SIGNOFF_SPEF)
set signoff_worst [worst_slack -max]
set signoff [endpoint_slacks [expr {$signoff_worst + $window}]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set differences {}
dict for {endpoint slack} $stage {
  if {[dict exists $signoff $endpoint]} {
    lappend differences [expr {[dict get $signoff $endpoint] - $slack}]
  }
}
if {[llength $differences] == 0} {
  error "extraction_guard: no endpoint is near the worst under both extractions"
}
set differences [lsort -real $differences]
set count [llength $differences]
proc quantile {values fraction} {
  return [lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]]
}
set lowest [lindex $differences 0]
puts [format "GUARD corner %s worst_stage %.2f worst_signoff %.2f common %d signoff-stage min %.2f p1 %.2f median %.2f max %.2f" \
  $::env(CORNERS) $stage_worst $signoff_worst $count $lowest \
  [quantile $differences 0.01] [quantile $differences 0.5] [lindex $differences end]]
if {-$lowest > $guard} {
  puts [format "GUARD FAIL the stage reads up to %.2f ps more slack than sign-off, over its guard of %.1f ps" \
    [expr {-$lowest}] $guard]
  exit 1
}
puts [format "GUARD PASS the stage's optimism of %.2f ps is within its guard of %.1f ps" \
  [expr {max(0.0, -$lowest)}] $guard]
