# ============================================================================
# repair_timing.tcl  Setup repair at the slow corner on ideal clocks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers of the near paths in LVT
# ----------------------------------------------------------------------------

# With REGISTER_VT_SLACK set (ps), every RVT scan flip-flop that starts or
# ends a path with less setup slack than that on the placed netlist becomes
# its LVT twin of the same footprint: 22 ps less clock to output and 10 ps
# less setup at SS (specification, speed grade 1.2 GHz, threshold plan).
# Leakage recovery takes back those that end with slack to spare.
proc registers_to_lvt {limit} {
  set swapped 0
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 0} continue
      set name [get_full_name $cells]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [get_property $cells ref_name]
      if {![regexp {^(SDFHx\d+_ASAP7_75t)_R$} $master -> base]} continue
      replace_cell $name [get_lib_cells */${base}_L]
      incr swapped
    }
  }
  puts [format "VT registers %d to LVT on paths under %s ps, of %d registers seen" \
    $swapped $limit [dict size $seen]]
}

if {[info exists ::env(REGISTER_VT_SLACK)] && $::env(REGISTER_VT_SLACK) ne ""} {
  registers_to_lvt $::env(REGISTER_VT_SLACK)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement

save_stage 3_5_repair_timing
