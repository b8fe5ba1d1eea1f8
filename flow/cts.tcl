# ============================================================================
# cts.tcl  Clock trees of clk and ring_clk at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from their registers. They are taken off their clock nets here and hung
# on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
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
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, a sibling of the leaf buffer of its
# clock branch that stands nearest, so that it is clocked with the registers
# of that leaf and loads no leaf net with a long wire. The buffer stands
# halfway between its sibling and the clock pin, so that neither the branch
# net nor its own wire to the SRAM grows long, and it is the strongest clock
# buffer, which keeps the slew at the SRAM within the clock path limit.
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

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {inst net} $macro_clocks {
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
  if {$best eq ""} {
    $pin connect $net
    puts [format "CTS %s clock on %s" [$inst getName] [$net getName]]
    continue
  }

  set parent [[$best findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set leaf [odb::dbNet_create $block clknet_macro_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  lassign [$best getLocation] best_x best_y
  $buffer setLocation [expr {($best_x + $pin_x) / 2}] [expr {($best_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s clock on %s beside %s (%s, %.1f um)" [$inst getName] [$leaf getName] \
    [$best getName] [$net getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage 4_1_cts
