# ============================================================================
# scan_order.tcl  Scan chains restitched by clock tree leaf
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

set core_chains 15
set ring_chain  15
set strips      4

source $::env(FLOW_DIR)/scan_units.tcl

set flops [scan_flops $block]

# ----------------------------------------------------------------------------
# Links between leaves
# ----------------------------------------------------------------------------

# A shift from one leaf net of the tree to another sees the skew between the
# two leaves, and most such links need hold buffers, while a shift within a
# leaf needs almost none. The chains are therefore cut along leaves.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_links {flops} {
  set within 0
  set across 0
  foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
      set driver [scan_driver $inst]
      if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
      if {[leaf_of $driver] eq [leaf_of $inst]} {
        incr within
      } else {
        incr across
      }
    }
  }
  return [list $within $across]
}

lassign [leaf_links $flops] within_before across_before

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Leaf groups of units, each {x y units} at the mean place of its units; a
# synchronizer pair goes with the leaf of its second stage.
proc leaf_groups {units} {
  set members [dict create]
  foreach unit $units {
    dict lappend members [leaf_of [lindex $unit 2 end]] $unit
  }
  set groups {}
  foreach leaf [lsort [dict keys $members]] {
    set group [dict get $members $leaf]
    set x 0.0
    set y 0.0
    foreach unit $group {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $group]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $group]
  }
  return $groups
}

# Units of one leaf from the place where the chain enters it, each next one
# the nearest that is left.
proc walk_group {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}[lindex $unit 2]
    lassign $unit x y
  }
  return [list $order $x $y]
}

# A band's leaves are walked in strips from north to south, east and west in
# turn, so that the chain starts and ends on the west side at its ports.
proc order_band {units start_x start_y} {
  global strips
  set groups [lsort -real -decreasing -index 1 [leaf_groups $units]]

  # Strips of about equal flip-flop count, counted over whole leaves
  set total [unit_count $units]
  set strip_list {}
  set strip {}
  set taken 0
  set index 1
  foreach group $groups {
    lappend strip $group
    incr taken [unit_count [lindex $group 2]]
    if {$index < $strips && $taken >= round(double($total) * $index / $strips)} {
      lappend strip_list $strip
      set strip {}
      incr index
    }
  }
  lappend strip_list $strip

  set order {}
  set x $start_x
  set y $start_y
  set strip_index 0
  foreach strip $strip_list {
    if {$strip_index % 2 == 0} {
      set strip [lsort -real -increasing -index 0 $strip]
    } else {
      set strip [lsort -real -decreasing -index 0 $strip]
    }
    foreach group $strip {
      lassign [walk_group [lindex $group 2] $x $y] part x y
      lappend order {*}$part
    }
    incr strip_index
  }
  return $order
}

# Core units in the order of their leaves from north to south, so that each
# band of equal flip-flop count takes whole leaves but at its two cuts.
proc leaf_order {units} {
  set order {}
  foreach group [lsort -real -decreasing -index 1 [leaf_groups $units]] {
    lappend order {*}[lsort -real -decreasing -index 1 [lindex $group 2]]
  }
  return $order
}

proc port_place {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_rank {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend port_rank [list $chain [lindex [port_place $block "scan_in\[$chain\]"] 1]]
}
set core_bands [split_units [leaf_order [units_of $block [dict get $flops clk]]] $core_chains]

set chains [dict create]
foreach rank [lsort -integer -decreasing -index 1 $port_rank] band $core_bands {
  set chain [lindex $rank 0]
  dict set chains $chain [order_band $band {*}[port_place $block "scan_in\[$chain\]"]]
}
dict set chains $ring_chain [order_band [units_of $block [dict get $flops ring_clk]] \
  {*}[port_place $block "scan_in\[$ring_chain\]"]]

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# Every SI and every scan_out gate is taken off its net first.
set old_nets {}
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
  }
}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "scan_order: scan_out\[$chain\] has no gate"
  }
  set input [$gate findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend old_nets [[$input getNet] getName]
  }
  $input disconnect
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [[$block findInst scan_out_gate_$chain] findITerm A] connect $net
}

# Buffers of the old chains that now drive nothing are removed, back to the
# net that still has a load.
set removed 0
proc prune {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  prune $input
}
foreach name [lsort -unique $old_nets] {
  prune [$block findNet $name]
}

lassign [leaf_links $flops] within_after across_after
puts [format "SCAN leaf links before %d within %d across, after %d within %d across, buffers removed %d" \
  $within_before $across_before $within_after $across_after $removed]

write_chain_file $chains $core_chains $ring_chain $::env(REPORTS_DIR)/scan_chains.txt

save_stage 4_2_scan_order
