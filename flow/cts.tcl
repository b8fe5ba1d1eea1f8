# ============================================================================
# cts.tcl  Clock trees of clk and ring_clk at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# Each SRAM is clocked through a gate of its own. The tree builder would put
# the SRAMs on a macro tree of their own, clocked far from their registers,
# so the gates are taken off their clock nets here and hung on the register
# tree once it stands.
set macro_clocks {}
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
  set pin [$gate findITerm CLK]
  lappend macro_clocks $inst $gate [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and so the derated part of it, short.
clock_tree_synthesis \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf  BUFx12_ASAP7_75t_L \
  -max_skew  $::env(CTS_MAX_SKEW) \
  -max_slew  $::env(CTS_MAX_SLEW)

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------

# Each SRAM's gate becomes a sibling of the leaf buffer of its clock branch
# that stands nearest the SRAM, so that the SRAM is clocked near the
# registers of that leaf. The gate stands halfway between that buffer and
# the SRAM's clock pin, so that the branch net grows no long wire, and a
# BUFx12 against the SRAM's pin edge drives the pin. Even the strongest gate
# gives over 60 ps of slew into the pin's 25 fF at SS.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [[$inst findITerm A] getNet] eq $net} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$out getNet]]
        }
      }
    } elseif {[string match SDFH* $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_gate   [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {inst gate net} $macro_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $gate swapMaster $macro_gate
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  if {$best eq ""} {
    [$gate findITerm CLK] connect $net
    puts [format "CTS %s gate %s on %s" [$inst getName] [$gate getName] [$net getName]]
    continue
  }

  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  lassign [$best getLocation] best_x best_y
  $gate setLocation [expr {($best_x + $pin_x) / 2}] [expr {($best_y + $pin_y) / 2}]
  $gate setPlacementStatus PLACED

  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set leaf [odb::dbNet_create $block clknet_macro_$name]
  $leaf setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [$box xMax]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s gate %s beside %s (%s, %.1f um), driven by %s" [$inst getName] [$gate getName] \
    [$best getName] [$net getName] [expr {$best_distance / 1000.0}] [$buffer getName]]
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage 4_1_cts
