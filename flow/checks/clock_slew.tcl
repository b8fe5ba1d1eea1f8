# ============================================================================
# clock_slew.tcl  Slew at every clock tree pin against the SDC
# ============================================================================

# ----------------------------------------------------------------------------
# Clock path limits as the constraints set them
# ----------------------------------------------------------------------------

# set_max_transition is wrapped while the constraints are read, so that each
# -clock_path limit is taken with the clocks that it names.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach object $objects {
      dict lappend clock_limits [get_name $object] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_final.tcl]

set mode $::env(CHECK_MODE)
if {[dict size $clock_limits] == 0} {
  puts "UNLIMITED $mode $corner: $::env(CHECK_SDC) sets no clock path slew limit in this mode"
  exit 1
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set checked    [dict create]
set worst      [dict create]
set worst_pin  [dict create]
set over       0
foreach entry [clock_tree_pins] {
  lassign $entry pin clock
  if {![dict exists $clock_limits $clock]} continue
  set limit [tcl::mathfunc::min {*}[dict get $clock_limits $clock]]
  set slew  [get_property $pin slew_max]
  dict incr checked $clock
  if {![dict exists $worst $clock] || $slew > [dict get $worst $clock]} {
    dict set worst $clock $slew
    dict set worst_pin $clock [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 50} {
      puts [format "OVER %s %s %s %s slew %.1f limit %.1f" $mode $corner $clock [get_full_name $pin] $slew $limit]
    }
  }
}

foreach clock [dict keys $clock_limits] {
  if {![dict exists $checked $clock]} {
    error "clock_slew: no tree pin found for clock $clock"
  }
  puts [format "CHECKED %s %s %s pins %d worst %.1f at %s limit %.1f" $mode $corner $clock \
    [dict get $checked $clock] [dict get $worst $clock] [dict get $worst_pin $clock] \
    [tcl::mathfunc::min {*}[dict get $clock_limits $clock]]]
}
if {$over > 0} {
  puts "OVER $mode $corner $over pins over their limit"
  exit 1
}
