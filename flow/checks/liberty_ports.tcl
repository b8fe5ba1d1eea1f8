# ============================================================================
# liberty_ports.tcl  Flat port timing of the final layout at one corner
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CHECK_CORNER)

set_thread_count $::env(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Cells of the corner, layout and parasitics
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/$file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the timing views
# ----------------------------------------------------------------------------

# The same constraints as the views: functional mode, the tree built and no
# driving cell on the clock ports.
set ::clock_tree_built 1
set clock_port_driver 0
read_sdc $::env(CHECK_SDC)

# The model carries no clock uncertainty, which the integrating design sets
# for itself, so the flat slacks are taken without it.
set_clock_uncertainty -setup 0 [all_clocks]

# The model writer forms the input arcs with every output at the largest
# load of its model pin and takes no load from the constraints. The block
# reads some outputs inside (smp_ready, res_data[63]), so the inputs are timed
# at those loads too, and the constraints' loads come back for the outputs.
set model [open $::env(CHECK_LIBERTY)]
set model_text [read $model]
close $model
set constraint_loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $model_text]
  set header [string range $model_text $start [string first "timing()" $model_text $start]]
  if {$start < 0 || ![regexp {max_capacitance : ([0-9.]+)} $header -> limit]} {
    error "liberty ports: no max_capacitance of $name in $::env(CHECK_LIBERTY)"
  }
  set net [get_nets -of_objects $port]
  set loaded [get_property $net capacitance]
  set_load 0 $port
  set own [get_property $net capacitance]
  dict set constraint_loads $name [expr {$loaded - $own}]
  set_load [expr {$limit - $own}] $port
}

set clock [get_clocks clk]
set clock_pin [get_ports clk]
puts [format "CLOCK clk period %.4f slew_rise %.4f slew_fall %.4f arrival %.4f" \
  [get_property $clock period] [get_property $clock_pin slew_max_rise] \
  [get_property $clock_pin slew_max_fall] [get_property $clock_pin arrival_max_rise]]

# ----------------------------------------------------------------------------
# Inputs: slack to the first registers under the port budgets
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

foreach name [port_names {smp_valid smp_data[*] res_ready}] {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -path_delay max -${edge}_from $port] 0]
    if {$path eq ""} {
      puts "INPUT $name $edge none"
      continue
    }
    set first [lindex [get_property $path points] 0]
    puts [format "INPUT %s %s slack %.4f arrival %.4f slew %.4f" $name $edge \
      [get_property $path slack] [get_property $first arrival] \
      [get_property $port slew_max_$edge]]
  }
}

dict for {name load} $constraint_loads {
  set_load $load [get_ports $name]
}

# ----------------------------------------------------------------------------
# Outputs: delay from the clock port without derates
# ----------------------------------------------------------------------------

# The model's clock-to-output is a cell delay of the integrating design,
# which takes that design's own derate, so the flat delay is read without.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

foreach name [port_names {smp_ready res_valid res_data[*]}] {
  set port [get_ports $name]
  set net  [get_nets -of_objects $port]
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -path_delay max -${edge}_to $port] 0]
    if {$path eq ""} {
      puts "OUTPUT $name $edge none"
      continue
    }
    puts [format "OUTPUT %s %s arrival %.4f load %.4f" $name $edge \
      [get_property $path arrival] [get_property $net capacitance]]
  }
}

puts "LIBERTY PORTS TIMED corner $corner"
