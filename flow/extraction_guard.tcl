# ============================================================================
# extraction_guard.tcl  Leakage stage's extraction against sign-off's
# ============================================================================

# Times the routed database once with the leakage stage's extraction and
# once with the sign-off command's parasitics of the final layout, at one
# corner in functional mode, and compares the setup and the hold slack
# endpoint by endpoint (sign-off less stage). The stage may rate a path safe
# by at most its guard, so the check fails when the stage reads more than
# its guard of slack above the command's at any endpoint near the worst:
# GUARD_PS for setup and GUARD_HOLD_PS for hold.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set guards  [dict create setup $::env(GUARD_PS) hold $::env(GUARD_HOLD_PS)]
set window  $::env(GUARD_WINDOW_PS)

# ----------------------------------------------------------------------------
# Endpoint slacks under one set of parasitics
# ----------------------------------------------------------------------------

proc endpoint_slacks {delay floor} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $floor] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
read_constraints
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing

set sides {setup max hold min}
set stage [dict create]
foreach {side delay} $sides {
  set worst [worst_slack -$delay]
  dict set stage $side worst $worst
  dict set stage $side slacks [endpoint_slacks $delay [expr {$worst + $window}]]
}

read_spef $::env(SIGNOFF_SPEF)
set signoff [dict create]
foreach {side delay} $sides {
  set worst [worst_slack -$delay]
  dict set signoff $side worst $worst
  dict set signoff $side slacks [endpoint_slacks $delay [expr {$worst + $window}]]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc quantile {values fraction} {
  return [lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]]
}

set failed 0
foreach {side delay} $sides {
  set signoff_slacks [dict get $signoff $side slacks]
  set differences {}
  dict for {endpoint slack} [dict get $stage $side slacks] {
    if {[dict exists $signoff_slacks $endpoint]} {
      lappend differences [expr {[dict get $signoff_slacks $endpoint] - $slack}]
    }
  }
  if {[llength $differences] == 0} {
    error "extraction_guard: no $side endpoint is near the worst under both extractions"
  }
  set differences [lsort -real $differences]
  set lowest [lindex $differences 0]
  set guard [dict get $guards $side]
  puts [format "GUARD corner %s %s worst_stage %.2f worst_signoff %.2f common %d signoff-stage min %.2f p1 %.2f median %.2f max %.2f" \
    $::env(CORNERS) $side [dict get $stage $side worst] [dict get $signoff $side worst] [llength $differences] $lowest \
    [quantile $differences 0.01] [quantile $differences 0.5] [lindex $differences end]]
  if {-$lowest > $guard} {
    puts [format "GUARD FAIL %s: the stage reads up to %.2f ps more slack than sign-off, over its guard of %.1f ps" \
      $side [expr {-$lowest}] $guard]
    set failed 1
  } else {
    puts [format "GUARD PASS %s: the stage's optimism of %.2f ps is within its guard of %.1f ps" \
      $side [expr {max(0.0, -$lowest)}] $guard]
  }
}
if {$failed} {
  exit 1
}
