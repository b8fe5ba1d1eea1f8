# ============================================================================
# clock_skew.tcl  Insertion delay and skew of each clock tree
# ============================================================================

source [file join [file dirname [info script]] load_final.tcl]

set mode $::env(CHECK_MODE)

# ----------------------------------------------------------------------------
# Arrivals at the registers and macros
# ----------------------------------------------------------------------------

# The late arrival of the rising edge at each clock pin that ends a branch
# is its insertion delay, derates included; the skew is their spread. The
# timer passes no edge through a clock gate whose enable the mode holds at 1,
# so the registers behind it have no arrival in shift mode and are counted
# apart.
set arrivals [dict create]
set untimed  [dict create]
foreach entry [clock_tree_pins] {
  lassign $entry pin clock
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    dict lappend arrivals $clock $arrival
  } else {
    dict incr untimed $clock
  }
}

if {[dict size $arrivals] == 0} {
  error "clock_skew: no register clock pin found"
}
dict for {clock values} $arrivals {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set gated [expr {[dict exists $untimed $clock] ? [dict get $untimed $clock] : 0}]
  puts [format "CLOCK %-8s %-5s %-2s sinks %5d untimed %5d insertion_ps min %5.1f mean %5.1f max %5.1f skew_ps %5.1f" \
    $clock $mode $corner [llength $values] $gated $low $mean $high [expr {$high - $low}]]
}
