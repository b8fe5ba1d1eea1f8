# ============================================================================
# check_design.tcl  Constraint, macro and supply checks of a placed stage
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures {}

if {[llength [$block getRows]] && [$block getInsts] ne ""} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# A port that no timing path reaches, as a scan port before the chains are
# stitched, is left out here and named.
proc idle_port {object side} {
  if {[string match *_p_Port $object]} {
    set name [get_full_name $object]
  } elseif {[string match *_p_* $object]} {
    return 0
  } else {
    set name $object
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 0
  }
  with_output_to_variable paths {
    report_checks -unconstrained -path_delay max $side $port -format end -group_path_count 1
  }
  return [expr {![regexp -line {\(MET\)|\(VIOLATED\)|\(unconstrained\)|^\S+ \(output\)|^\S+/\S+ \(} $paths]}]
}

# A spare flip-flop's clock is tied low until an engineering change takes
# it, so its clock pin is the one unclocked register pin allowed.
set idle_names {}
set spare_clocks 0
with_output_to_variable setup_text { check_setup -verbose }
puts -nonewline $setup_text
set warning ""
set open_items {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    dict set open_items $warning {}
  } elseif {$warning ne "" && [regexp {unclocked} $warning] && [regexp {^\s+spare_\d+_ff/CLK$} $line]} {
    incr spare_clocks
  } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set side [expr {[string match "*output*" $warning] ? "-to" : "-from"}]
    if {[idle_port $name $side]} {
      lappend idle_names $name
    } else {
      dict lappend open_items $warning $name
    }
  }
}
dict for {warning names} $open_items {
  if {![llength $names] && [regexp {unclocked} $warning] && $spare_clocks > 0} {
    regexp {There are (\d+) } $warning -> count
    if {[info exists count] && $count == $spare_clocks} continue
  }
  if {[llength $names] || ![regexp {ports? missing} $warning]} {
    lappend failures "check_setup: $warning [lrange $names 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The constraints are written back by the timer and each exception is read
# again into a recorder; then every object that it starts from must start a
# path to its end points.
namespace eval exception_record {
  variable found {}
  foreach command {set_max_delay set_false_path set_multicycle_path set_min_delay} {
    proc $command {args} "variable found; lappend found \[list $command \$args\]"
  }
}

set written $::env(REPORTS_DIR)/constraints_as_read.sdc
write_sdc $written
set file [open $written]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file

foreach line [split $text "\n"] {
  if {[regexp {^(set_max_delay|set_false_path|set_multicycle_path|set_min_delay) } $line]} {
    namespace eval exception_record $line
  }
  if {[regexp {^set_case_analysis \S+ (.*)$} $line -> objects]} {
    foreach port [eval list $objects] {
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend failures "set_case_analysis on [get_full_name $port] reaches no pin"
      }
    }
  }
}

set checked_ends 0
foreach exception $exception_record::found {
  lassign $exception command arguments
  set from {}
  set to   {}
  set setup_cut 1
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    switch -- [lindex $arguments $i] {
      -from  { set from [lindex $arguments [incr i]] }
      -to    { set to   [lindex $arguments [incr i]] }
      -hold  { set setup_cut 0 }
    }
  }
  if {$command eq "set_false_path" && $setup_cut} {
    lappend failures "$command without -hold removes the bound of its paths"
    continue
  }
  # Each object of the first list must have a path to the second list.
  if {[llength $from]} {
    set ends $from
    set side -from
    set other [expr {[llength $to] ? [list -to $to] : {}}]
  } else {
    set ends $to
    set side -to
    set other {}
  }
  foreach end $ends {
    if {[idle_port $end $side]} {
      lappend idle_names [get_full_name $end]
      continue
    }
    with_output_to_variable paths {
      report_checks -path_delay max $side $end {*}$other -format end -group_path_count 1
    }
    if {![regexp {\(MET\)|\(VIOLATED\)} $paths]} {
      lappend failures "$command $side [get_full_name $end] matches no path"
    }
    incr checked_ends
  }
}

puts "CHECK $spare_clocks spare flip-flops with a tied clock"
puts "CHECK [llength $exception_record::found] exceptions, $checked_ends ends with paths"
if {[llength $idle_names]} {
  puts "CHECK [llength [lsort -unique $idle_names]] ports reach no path yet: [lsort -unique $idle_names]"
}
if {![llength $exception_record::found]} {
  lappend failures "the constraints hold no exception, so the crossings have no bound"
}

# ----------------------------------------------------------------------------
# Registered outputs
# ----------------------------------------------------------------------------

# Every output must leave a flip-flop. A path from a data or reset input
# straight to an output, such as a reset gating smp_ready, changes the output
# between clock edges, where no port budget covers it.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
with_output_to_variable through_paths {
  report_checks -unconstrained -path_delay max -from $data_inputs -to [all_outputs] \
    -format end -group_path_count 1000
}
set through_count 0
foreach line [split $through_paths "\n"] {
  if {[regexp {^(\S+) \(output\)} $line -> port]} {
    lappend failures "output $port has a path from an input that no register breaks"
    incr through_count
  }
}
puts "CHECK $through_count outputs reached from inputs without a register"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "the design holds no macro"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins of cells are on no net"
}
# Cells join the rails only once they are legal in the rows, so a global
# placement is checked as a floorplan: grid, macros and taps.
set legal [expr {![catch {check_placement} message]}]
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  error "check_design: [llength $failures] checks failed"
}
puts "CHECK PASS constraints, macros and supplies"
