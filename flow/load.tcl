# ============================================================================
# load.tcl  Libraries, design and constraints for every layout stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef

# Setup is repaired at the slow corner, where the block must close. Stages
# behind the clock tree also load the fast corner (CORNERS = slow fast) for
# hold; the SRAMs have one typical view, which serves both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_tag [dict create slow SS fast FF]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/$file
    }
  }
  read_liberty {*}$corner_option $lib_dir/fakeram7_128x64.lib
  read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# A constraint that names nothing fails the stage, since it would leave its
# paths timed otherwise than written.
proc read_constraints {} {
  with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $sdc_messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_messages]} {
    error "load: the constraints in $::env(SDC_FILE) gave warnings"
  }
}

# Behind the tree the port budgets follow the clock arrivals, which need the
# wires: such a stage estimates them and then reads the constraints itself.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  read_constraints
}

# ----------------------------------------------------------------------------
# Wires and cells for repair
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The clock trees are routed on M5 and its neighbours, far below the
# platform's estimate of 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals and clocks stay on M7 and below; M8 and M9 carry power alone.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Added cells must have a scan twin if they store, and the rest follow the
# platform's bar on the smallest cells.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG*}]

if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

proc save_stage {name} {
  write_db  $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
