# ============================================================================
# hold_ends.tcl  Hold slack of every near endpoint, for correlation
# ============================================================================

# Sourced by a session with its parasitics and constraints in place. Writes
# one line for each endpoint within 50 ps of a hold miss at each loaded
# corner, with scan_en free, so that both modes' paths are in one list.
proc write_hold_ends {path} {
  unset_case_analysis [get_ports scan_en]
  set out [open $path w]
  puts $out "# corner endpoint hold_slack_ps"
  foreach corner $::corners {
    set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach end [find_timing_paths -path_delay min {*}$corner_option -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 50] {
      puts $out [format "%s %s %.2f" $corner [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]
    }
  }
  close $out
}
