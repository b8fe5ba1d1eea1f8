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
# that stands nearest the SRAM, so that the SRAM is clocked with the
# registers of that leaf and loads no leaf net with a long wire. It is the
# strongest gate and stands against the SRAM's pin edge, level with the
# clock pin. Even the strongest gate drives a long wire to the pin slowly:
# halfway to its sibling, it clocked the SRAMs up to 32 ps after their
# registers, with up to 63 ps of slew at SS.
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

set macro_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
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
  set box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set gate_x [expr {[$box xMin] - $gate_width}]
  } else {
    set gate_x [$box xMax]
  }
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "CTS %s gate %s beside %s (%s, %.1f um)" [$inst getName] [$gate getName] \
    [$best getName] [$net getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage 4_1_cts
