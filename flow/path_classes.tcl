# ============================================================================
# path_classes.tcl  Near and failing endpoints of a stage at one corner
# ============================================================================

# Writes one line for each endpoint whose setup or hold slack lies under
# PATH_SLACK_MAX ps, with its startpoint, for flow/scripts/path_classes.py.
# Stages behind the clock tree time propagated clocks (CLOCK_TREE = 1);
# placed stages time ideal ones. Routed stages are extracted.

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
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
if {$::clock_tree_built} {
  read_constraints
  wire_parasitics $routed
}

set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 50}]
set out [open $::env(PATH_CLASSES_OUT) w]
puts $out "# check corner parasitics slack_ps startpoint endpoint"
foreach check {max min} {
  foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $slack_max] {
    puts $out [format "%s %s %s %.2f %s %s" [expr {$check eq "max" ? "setup" : "hold"}] \
      $::env(CORNERS) [expr {$routed ? "extracted" : "estimated"}] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $out
puts "PATHS written to $::env(PATH_CLASSES_OUT)"
