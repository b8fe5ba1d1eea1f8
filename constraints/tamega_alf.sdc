# ============================================================================
# tamega_alf.sdc  Clocks, interfaces and exceptions of both modes
# ============================================================================

# Times in ps, loads in fF. The mode file sets mode, clk_period,
# and ring_clk_period before it sources this file.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock tree slew, the same at every corner (specification, clock tree)
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects the scan input of every flip-flop and opens every clock
# gate. Functional timing holds it at 0. In shift mode it is left free, so
# that its own tree is timed against the shift clocks with its port budget,
# together with the shift paths and the capture paths between the shifts.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The timing views are written without a driver on the clock ports, which
# the model would otherwise count into every arc (clock_port_driver 0).
if {![info exists clock_port_driver] || $clock_port_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 3.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Sample bus and result stream
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {smp_valid smp_data[*] res_ready}]
set core_outputs [get_ports {smp_ready res_valid res_data[*]}]

if {$mode eq "func"} {
  set_input_delay  {*}$core_outside -max 360 $core_inputs
  set_input_delay  {*}$core_outside -min 0   $core_inputs
  set_output_delay {*}$core_outside -max 400 $core_outputs
  set_output_delay {*}$core_outside -min 0   $core_outputs
} else {
  set_input_delay  {*}$core_outside 0 $core_inputs
  set_output_delay {*}$core_outside 0 $core_outputs
  # The tester holds the functional ports still during shift and capture, so
  # their paths carry no data and one shift period bounds them.
  set_max_delay $clk_period -ignore_clock_latency -from $core_inputs
  set_max_delay $clk_period -ignore_clock_latency -to $core_outputs
}

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_si ring_shift ring_update}]
set ring_outputs [get_ports ring_so]

if {$mode eq "func"} {
  set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
  set_input_delay  {*}$ring_outside -min 0    $ring_inputs
  set_output_delay {*}$ring_outside -max 2500 $ring_outputs
  set_output_delay {*}$ring_outside -min 0    $ring_outputs
} else {
  set_input_delay  {*}$ring_outside 0 $ring_inputs
  set_output_delay {*}$ring_outside 0 $ring_outputs
  # The ring is idle during shift and capture, so its port paths carry no
  # data and one shift period bounds them.
  set_max_delay $ring_clk_period -ignore_clock_latency -from $ring_inputs
  set_max_delay $ring_clk_period -ignore_clock_latency -to $ring_outputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold clk registers and chain 15 the ring_clk registers.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_ring_inputs  [get_ports {scan_in[15]}]
set scan_ring_outputs [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
  set scan_core_delay [expr {0.3 * $clk_period}]
  set scan_ring_delay [expr {0.3 * $ring_clk_period}]

  set_input_delay  {*}$core_outside -max $scan_core_delay [get_ports scan_en]
  set_input_delay  {*}$core_outside -min 0                [get_ports scan_en]
  set_input_delay  {*}$ring_outside -max $scan_ring_delay [get_ports scan_en] -add_delay
  set_input_delay  {*}$ring_outside -min 0                [get_ports scan_en] -add_delay
  set_input_delay  {*}$core_outside -max $scan_core_delay $scan_core_inputs
  set_input_delay  {*}$core_outside -min 0                $scan_core_inputs
  set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_outputs
  set_output_delay {*}$core_outside -min 0                $scan_core_outputs
  set_input_delay  {*}$ring_outside -max $scan_ring_delay $scan_ring_inputs
  set_input_delay  {*}$ring_outside -min 0                $scan_ring_inputs
  set_output_delay {*}$ring_outside -max $scan_ring_delay $scan_ring_outputs
  set_output_delay {*}$ring_outside -min 0                $scan_ring_outputs
}

# The scan inputs drive nothing until the chains are stitched after global
# placement, and the scan ports then have no path to bound.
set chains_stitched [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]] > 0}]

if {$mode eq "func" && $chains_stitched} {
  set_input_delay  {*}$core_outside 0 $scan_core_inputs
  set_output_delay {*}$core_outside 0 $scan_core_outputs
  set_input_delay  {*}$ring_outside 0 $scan_ring_inputs
  set_output_delay {*}$ring_outside 0 $scan_ring_outputs
  # The scan inputs carry no data in functional mode, where scan_en holds
  # every flip-flop on its D input, so one period of their clock bounds them.
  # The scan outputs need no bound: their gates hold them at 0 there.
  set_max_delay $clk_period      -ignore_clock_latency -from $scan_core_inputs
  set_max_delay $ring_clk_period -ignore_clock_latency -from $scan_ring_inputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets are timed from the edge of the clock whose synchronizer takes
# them, so that every path from them has a start and a bound.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asserted and released without regard to clk and reaches only the
# first stage of its two-stage synchronizer, so it has no hold check and one
# core period bounds its wire.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to both clocks and reaches only the first stages
# of its synchronizers in the ring and in the configuration crossing, so it
# has no hold check and one core period bounds its wires.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Ring to core: the transfer register is held while its request is high, and
# the core samples it two synchronizer stages after the request, so hold is
# not checked and one core period bounds data and request alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the status hold changes only at a load, which raises the
# acknowledge, and the ring copies it no earlier than the third ring edge
# after the load, after either reset too. Hold is not checked, and one ring
# period bounds the hold and the acknowledge, a period inside that margin.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
