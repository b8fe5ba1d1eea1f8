# ============================================================================
# cts.tcl  Clock trees of clk and ring_clk at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM is clocked through a gate of its own, which stays on the tree
# like the block's other gates, so that the tree builder balances the SRAM
# clock pin against the registers. The builder puts a buffer behind the gate
# for the pin's 25 fF.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives the clock pin of [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and so the derated part of it, short.
# Leaves take up to CTS_CLUSTER_SIZE clock pins within CTS_CLUSTER_DIAMETER
# um, where the slew aim allows. A skew bound of 0 builds no skew on purpose.
clock_tree_synthesis \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -max_slew                     $::env(CTS_MAX_SLEW)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# SRAM clocks against their registers
# ----------------------------------------------------------------------------

# The builder balances each SRAM against the whole tree, not against the
# registers that drive its inputs or take its outputs, and an SRAM can end
# 15 ps after those (run tree-01). The gate and the buffers behind it then
# step one threshold flavour at a time, faster where the SRAM is late and
# slower where it is early, until the SRAM is clocked within
# CTS_MACRO_WINDOW ps of its registers' mean on estimated wires. No cell
# moves.
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

estimate_parasitics -placement
set window $::env(CTS_MACRO_WINDOW)
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set arrivals {}
  foreach register [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                           [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
    if {[string match fakeram* [get_property $register ref_name]]} continue
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} {
        lappend arrivals [clock_arrival $pin]
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Clock cells from the gate down to the SRAM
  set path {}
  set net [[[$block findInst $name] findITerm clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set path [linsert $path 0 $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }

  set offset [expr {[clock_arrival $clock_pin] - $target}]
  set before $offset
  foreach inst $path {
    while {abs($offset) > $window} {
      set master [[$inst getMaster] getName]
      set steps [expr {$offset > 0 ? $faster : $slower}]
      regexp {^(.*)(_R|_L|_SL)$} $master all stem flavour
      if {![dict exists $steps $flavour]} break
      set swapped [[ord::get_db] findMaster $stem[dict get $steps $flavour]]
      if {$swapped eq "NULL"} break
      $inst swapMaster $swapped
      set new_offset [expr {[clock_arrival $clock_pin] - $target}]
      if {abs($new_offset) >= abs($offset)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set offset $new_offset
    }
  }
  puts [format "CTS %s clock %+.1f ps from its %d registers, %+.1f before; %s" $name $offset \
    [llength $arrivals] $before [join [lmap inst $path {[$inst getMaster] getName}] " > "]]
}

save_stage 4_1_cts
