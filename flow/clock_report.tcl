# ============================================================================
# clock_report.tcl  Skew and insertion delay of each clock tree
# ============================================================================

# Sourced by a report session with one corner loaded. The latency of a clock
# pin is the mean of its early and late rise arrivals. Skew is the spread of
# the latencies over every flip-flop of the clock, and the SRAMs are given
# against the flip-flops' mean.
proc clock_pin_latency {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [expr {($early + $late) / 2.0 - $rise}]
}

set clock_rows {}
foreach clock {clk ring_clk} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set latency [clock_pin_latency $pin $clock]
    if {$latency eq ""} {
      error "clock_report: no arrival of $clock at [get_full_name $pin]"
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend macros [list [get_full_name $pin] $latency]
    } else {
      lappend flops $latency
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    error "clock_report: $clock has no flip-flops"
  }
  set least [tcl::mathfunc::min {*}$flops]
  set most  [tcl::mathfunc::max {*}$flops]
  set mean  [expr {[tcl::mathop::+ {*}$flops] / $count}]
  lappend clock_rows [format "CLOCK %s corner %s flops %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $clock $::env(CORNERS) $count $least $mean $most [expr {$most - $least}]]
  foreach macro $macros {
    lassign $macro name latency
    lappend clock_rows [format "CLOCK %s corner %s macro %s latency_ps %.1f from_mean_ps %+.1f" \
      $clock $::env(CORNERS) $name $latency [expr {$latency - $mean}]]
  }
}

set file [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock_$::env(CORNERS).rpt w]
foreach row $clock_rows {
  puts $row
  puts $file $row
}
with_output_to_variable skew_text { report_clock_skew -digits 1 }
puts $file $skew_text
close $file
