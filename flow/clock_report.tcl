# ============================================================================
# clock_report.tcl  Skew and insertion delay of each clock tree
# ============================================================================

# Sourced by a report session with one corner loaded. The latency of a clock
# pin is the mean of its early and late rise arrivals. Skew is the spread of
# the latencies over every flip-flop of the clock. Each SRAM is given against
# the flip-flops' mean and against the mean of its own registers, those that
# drive its inputs or take its outputs.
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

# The clock gate that a clock pin stands behind, through the tree's buffers
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ungated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set clock_rows {}
set group_rows {}
foreach clock {clk ring_clk} {
  set flops   {}
  set latency [dict create]
  set groups  [dict create]
  set macros  {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set pin_latency [clock_pin_latency $pin $clock]
    if {$pin_latency eq ""} {
      error "clock_report: no arrival of $clock at [get_full_name $pin]"
    }
    set cell [$pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend macros [list $cell [get_full_name $pin] $pin_latency]
      continue
    }
    lappend flops $pin_latency
    dict set latency [get_full_name $cell] $pin_latency
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend groups [clock_group $iterm] $pin_latency
  }
  set count [llength $flops]
  if {$count == 0} {
    error "clock_report: $clock has no flip-flops"
  }
  set least [tcl::mathfunc::min {*}$flops]
  set most  [tcl::mathfunc::max {*}$flops]
  set mean  [mean_of $flops]
  lappend clock_rows [format "CLOCK %s corner %s flops %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $clock $::env(CORNERS) $count $least $mean $most [expr {$most - $least}]]

  # SRAMs against all flip-flops and against their own registers
  foreach macro $macros {
    lassign $macro cell name macro_latency
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set own {}
    foreach register [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                             [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
      set register_name [get_full_name $register]
      if {[dict exists $latency $register_name]} {
        lappend own [dict get $latency $register_name]
      }
    }
    if {[llength $own] == 0} {
      error "clock_report: no register of $clock drives or takes $name"
    }
    set own_mean [mean_of $own]
    lappend clock_rows [format "CLOCK %s corner %s macro %s latency_ps %.1f from_mean_ps %+.1f registers %d from_registers_ps %+.1f" \
      $clock $::env(CORNERS) $name $macro_latency [expr {$macro_latency - $mean}] [llength $own] [expr {$macro_latency - $own_mean}]]
  }

  # Insertion by clock gate
  dict for {group values} $groups {
    lappend group_rows [format "GROUP %s corner %s gate %s flops %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f" \
      $clock $::env(CORNERS) $group [llength $values] [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]]
  }
}

set file [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock_$::env(CORNERS).rpt w]
foreach row $clock_rows {
  puts $row
  puts $file $row
}
foreach row [lsort -dictionary $group_rows] {
  puts $file $row
}
with_output_to_variable skew_text { report_clock_skew -digits 1 }
puts $file $skew_text
close $file
