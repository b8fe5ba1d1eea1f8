# ============================================================================
# leakage.tcl  Threshold swaps towards RVT on the routed block
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and modes
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing

# The fast libraries warn of arcs that they lack when the design is first
# timed. That first update is run here, so that the check of the constraints
# sees only their own messages.
report_worst_slack -max -digits 1

# Each mode is timed at both corners under its own constraints, as sign-off
# times it, so that every bound below holds mode by mode. scan_en therefore
# stays held at 0 in the functional mode here, where the repair stages leave
# it free to pad the shift paths for hold.
set_mode func
read_constraints

proc corner_libraries {tag} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend files $::lib_dir/$file
    }
  }
  lappend files $::lib_dir/fakeram7_128x64.lib $::lib_dir/fakeram_256x128.lib
  return $files
}

set_mode shift
define_scene shift_slow -mode shift -liberty [corner_libraries SS]
define_scene shift_fast -mode shift -liberty [corner_libraries FF]
set func_sdc $::env(SDC_FILE)
set ::env(SDC_FILE) $::env(SHIFT_SDC)
read_constraints
set ::env(SDC_FILE) $func_sdc

# The loads of the constraints are timed only once the parasitics are read
# again.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing

set scene_labels [dict create slow "func SS" fast "func FF" shift_slow "shift SS" shift_fast "shift FF"]

# ----------------------------------------------------------------------------
# Timing of the scenes
# ----------------------------------------------------------------------------

proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [dict keys $::scene_labels] {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

# Worst setup slack over every path through a cell, in any scene
proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Scenes whose worst setup or hold slack is below its value before the stage.
# A slack equal to within 1 fs counts as kept, to ignore rounding in the
# incremental update.
proc missed_bounds {} {
  set missed {}
  dict for {scene slacks} [scene_slacks] {
    lassign [dict get $::slacks_before $scene] setup_before hold_before
    lassign $slacks setup hold
    if {$setup < $setup_before - 0.001} { lappend missed [list $scene max $setup_before] }
    if {$hold  < $hold_before  - 0.001} { lappend missed [list $scene min $hold_before] }
  }
  return $missed
}

# Slew, capacitance and fanout faults, which weaker cells could add
proc electrical_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                + [sta::max_fanout_violation_count]}]
}

set slacks_before [scene_slacks]
set faults_before [electrical_faults]
set func_setup_before [lindex [dict get $slacks_before slow] 0]

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------

# Delay that one swap adds to a median stage at SS, from the Liberty tables
# at 20 ps input slew and 2.88 fF load with the 5% late derate: 27.3 to
# 33.3 ps from SLVT to LVT and 33.3 to 43.2 ps from LVT to RVT.
set step_delay [dict create L 6.3 R 10.4]

# Guards for the difference between this extraction and sign-off's
# parasitics: 7 ps on the setup bounds below and 12 ps on the hold bounds.
# Their measurement, and what they do not cover, are in the specification's
# section Leakage recovery (make extraction-guard).
set guard 7.0
set hold_guard 12.0

# A path through a swapped cell keeps one LVT to RVT step and the guard above
# the worst path before the stage.
set keep_slack [expr {$func_setup_before + [dict get $step_delay R] + $guard}]

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

# Paths near the worst of any scene keep every cell of their fan-in cones and
# every load on those cones' nets, so that their delays and slews stay as
# they are, whatever the extraction. Near means within two LVT to RVT steps
# and the guard for setup, and within the hold guard for hold.
proc cone_cells {scene delay floor} {
  set ends {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $floor \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set cells {}
  foreach cell [get_fanin -to $ends -only_cells -flat] {
    lappend cells [get_full_name $cell]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
        lappend cells [get_full_name [get_cells -of_objects $load]]
      }
    }
  }
  return [lsort -unique $cells]
}

set near_cells [dict create]
dict for {scene slacks} $slacks_before {
  lassign $slacks setup hold
  set setup_floor [expr {$setup + 2 * [dict get $step_delay R] + $guard}]
  set hold_floor  [expr {$hold + $hold_guard}]
  foreach name [concat [cone_cells $scene max $setup_floor] [cone_cells $scene min $hold_floor]] {
    dict set near_cells $name 1
  }
}

# Every cell with a pin on a clock network stays as it is: tree buffers,
# clock gates, SRAMs and the registers, whose clock pins load the leaves.
# The timer's fan-out from the clock ports stops at the clock gates, so the
# registers and the nets behind the gates are also found by their cells and
# by the nets that the clock tree marked.
set clock_cells [dict create]
foreach inst [get_fanout -from [get_ports {clk ring_clk}] -only_cells] {
  dict set clock_cells [get_full_name $inst] 1
}
foreach inst [$block getInsts] {
  set on_clock [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict set clock_cells [$inst getName] 1
  }
}

# Name of a cell's master in another threshold flavour
proc flavour_of {master} {
  if {[regexp {_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc master_in {master flavour} {
  return [regsub {_(SL|L|R)$} $master "_$flavour"]
}

set original [dict create]
set fixed_cells 0
set near_kept   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set name [$inst getName]
  if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
    incr fixed_cells
    continue
  }
  if {[dict exists $near_cells $name]} {
    incr near_kept
    continue
  }
  if {[flavour_of $master] in {SL L}} {
    dict set original $name $master
  }
}

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts [flavour_of $master]
  }
  return $counts
}
set counts_before [flavour_counts]

# ----------------------------------------------------------------------------
# Swaps in batches
# ----------------------------------------------------------------------------

# Cells of one path have nearly the same slack and stand side by side in the
# ranking, so each batch takes every twentieth cell of it. A path then meets
# about one swap a batch, and the next batch sees its new slack.
set batches 20

proc set_flavour {names flavour} {
  foreach name $names {
    set master [[[$::block findInst $name] getMaster] getName]
    replace_cell $name [master_in $master $flavour]
  }
}

# Swapped cells on the nets of every cell of the paths that now fall below a
# scene's bound. Beside the path's own cells these are the loads that change
# its wires and the drivers of side inputs, whose slew the timer carries
# onto the path's outputs.
proc cells_on_missed_paths {missed batch} {
  set in_batch [dict create]
  foreach name $batch { dict set in_batch $name 1 }
  set found [dict create]
  foreach miss $missed {
    lassign $miss scene delay floor
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max [expr {$floor - 0.001}] \
                    -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $point pin]]]
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $cell_pins]]] {
          set name [get_full_name $cell]
          if {[dict exists $in_batch $name]} { dict set found $name 1 }
        }
      }
    }
  }
  return [dict keys $found]
}

# Swaps whose effect reaches a failing path only through the slews of cells
# off it are found by halving: a part of the batch that keeps every bound
# stays, one that misses a bound is split again, down to single cells.
proc swaps_within_bounds {names flavour back} {
  if {[llength $names] == 0} {
    return {}
  }
  set_flavour $names $flavour
  if {[llength [missed_bounds]] == 0} {
    return $names
  }
  set_flavour $names $back
  if {[llength $names] == 1} {
    return {}
  }
  set half [expr {[llength $names] / 2}]
  set first [swaps_within_bounds [lrange $names 0 [expr {$half - 1}]] $flavour $back]
  return [concat $first [swaps_within_bounds [lrange $names $half end] $flavour $back]]
}

set swapped_total [dict create L 0 R 0]
set undone_slack  [dict create L 0 R 0]
set undone_bound  [dict create L 0 R 0]

foreach {from to back} {SL L SL L R L} {
  set needed [expr {$keep_slack + [dict get $step_delay $to]}]
  set ranked {}
  foreach name [lsort [dict keys $original]] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[flavour_of $master] ne $from} continue
    set slack [cell_slack $name]
    if {$slack >= $needed} {
      lappend ranked [list $name $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  puts "LEAKAGE pass $from to $to: [llength $ranked] cells with at least [format %.1f $needed] ps"

  for {set round 0} {$round < $batches} {incr round} {
    set batch {}
    for {set index $round} {$index < [llength $ranked]} {incr index $batches} {
      set name [lindex $ranked $index 0]
      if {[cell_slack $name] >= $needed} {
        lappend batch $name
      }
    }
    set_flavour $batch $to

    # Each swapped cell must keep the threshold after the batch.
    set kept {}
    set short {}
    foreach name $batch {
      if {[cell_slack $name] < $keep_slack} { lappend short $name } else { lappend kept $name }
    }
    set_flavour $short $back
    dict incr undone_slack $to [llength $short]

    # Any scene below its bound takes back the swaps beside its failing
    # paths, and the batch is halved where none stands there.
    set missed [missed_bounds]
    while {[llength $missed] > 0} {
      set culprits [cells_on_missed_paths $missed $kept]
      if {[llength $culprits] > 0} {
        set_flavour $culprits $back
        set kept [lmap name $kept {if {$name in $culprits} continue; set name}]
      } else {
        set_flavour $kept $back
        set kept [swaps_within_bounds $kept $to $back]
      }
      set missed [missed_bounds]
      if {[llength $missed] > 0 && [llength $kept] == 0} {
        error "leakage: bounds missed with no swap left to take back: $missed"
      }
    }
    dict incr undone_bound $to [expr {[llength $batch] - [llength $short] - [llength $kept]}]
    if {[electrical_faults] > $faults_before} {
      set_flavour $kept $back
      dict incr undone_bound $to [llength $kept]
      set kept {}
    }
    dict incr swapped_total $to [llength $kept]
  }
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

set slacks_after [scene_slacks]
set counts_after [flavour_counts]

proc share {counts flavour} {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [expr {100.0 * [dict get $counts $flavour] / $total}]
}

set failures {}
dict for {scene label} $scene_labels {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup hold
  if {$setup < 0 || $hold < 0} { lappend failures "$label fails timing" }
  if {$setup < $setup_before - 0.001 || $hold < $hold_before - 0.001} { lappend failures "$label lost slack" }
}
set faults_after [electrical_faults]
if {$faults_after > $faults_before} { lappend failures "slew, capacitance or fanout faults added" }
if {[share $counts_after SL] > 35.0} { lappend failures "SLVT over 35%" }
if {[share $counts_after R] < 30.0}  { lappend failures "RVT under 30%" }

# Cells that moved between flavours
set moves [dict create SL-L 0 SL-R 0 L-R 0]
dict for {name master} $original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    dict incr moves "[flavour_of $master]-[flavour_of $now]"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set line "LEAKAGE swapped SL-L [dict get $moves SL-L] SL-R [dict get $moves SL-R] L-R [dict get $moves L-R]"
dict for {scene label} $scene_labels {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup hold
  append line [format " | %s setup %.1f/%.1f hold %.1f/%.1f" $label $setup_before $setup $hold_before $hold]
}
puts $line

set report [open $reports/5_3_leakage.rpt w]
puts $report "Threshold swaps on the routed block"
puts $report ""
puts $report [format "%-28s %10.1f ps" "Keep slack after a swap" $keep_slack]
puts $report [format "%-28s %10.1f ps" "Added by SLVT to LVT" [dict get $step_delay L]]
puts $report [format "%-28s %10.1f ps" "Added by LVT to RVT" [dict get $step_delay R]]
puts $report [format "%-28s %10.1f ps" "Guard for the extraction" $guard]
puts $report [format "%-28s %10.1f ps" "Hold guard" $hold_guard]
puts $report [format "%-28s %10d" "Cells on clock paths or fixed" $fixed_cells]
puts $report [format "%-28s %10d" "Cells near a worst path" $near_kept]
puts $report [format "%-28s %10d to %d" "Slew, load and fanout faults" $faults_before $faults_after]
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s" Scene "Setup was" "Setup" "Hold was" "Hold"]
dict for {scene label} $scene_labels {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup hold
  puts $report [format "%-10s %10.1f %10.1f %10.1f %10.1f" $label $setup_before $setup $hold_before $hold]
}
puts $report ""
puts $report [format "%-10s %10s %10s" Flavour "Cells was" "Cells"]
foreach flavour {R L SL} {
  puts $report [format "%-10s %10d %10d  (%.1f%% to %.1f%%)" $flavour [dict get $counts_before $flavour] \
    [dict get $counts_after $flavour] [share $counts_before $flavour] [share $counts_after $flavour]]
}
puts $report ""
puts $report [format "%-10s %10s %10s %10s" Step Swapped "Undone at" "Undone at"]
puts $report [format "%-10s %10s %10s %10s" "" "" "threshold" "bound"]
foreach {step flavour} {"SL to L" L "L to R" R} {
  puts $report [format "%-10s %10d %10d %10d" $step [dict get $swapped_total $flavour] \
    [dict get $undone_slack $flavour] [dict get $undone_bound $flavour]]
}
puts $report ""
puts $report $line
close $report

if {[llength $failures] > 0} {
  error "leakage: [join $failures {, }]"
}

save_stage 5_3_leakage
