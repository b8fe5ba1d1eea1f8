# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

set core_chains 15
set ring_chain  15
set strips      4

source $::env(FLOW_DIR)/scan_units.tcl

set flops [scan_flops $block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A band is walked in strips from north to south, east and west in turn, so
# that its chain starts and ends on the west side where the scan ports are.
proc order_band {units} {
  global strips
  set order {}
  set strip_index 0
  foreach strip [split_units [lsort -real -decreasing -index 1 $units] $strips] {
    if {$strip_index % 2 == 0} {
      set strip [lsort -real -increasing -index 0 $strip]
    } else {
      set strip [lsort -real -decreasing -index 0 $strip]
    }
    foreach unit $strip {
      lappend order {*}[lindex $unit 2]
    }
    incr strip_index
  }
  return $order
}

# Core chains take horizontal bands from north to south, in the order of
# their scan inputs along the west edge.
set port_rank {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend port_rank [list $chain [[$bterm getBBox] yMin]]
}
set core_bands [split_units [lsort -real -decreasing -index 1 [units_of $block [dict get $flops clk]]] $core_chains]

set chains [dict create]
foreach rank [lsort -integer -decreasing -index 1 $port_rank] band $core_bands {
  dict set chains [lindex $rank 0] [order_band $band]
}
dict set chains $ring_chain [order_band [units_of $block [dict get $flops ring_clk]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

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

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_stitch: scan_en drives nothing"
}

set ties {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set order [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # The port buffer of scan_out takes the last QN, gated by scan_en, in place
  # of its tie. The gate holds the port at 0 in functional mode, where the
  # last flip-flop of a chain may hold data that no reset clears.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED

  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $gated_net
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
}
global_connect

# Ties that drive nothing once the chains are stitched are removed.
foreach tie_net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie_net
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

write_chain_file $chains $core_chains $ring_chain $::env(REPORTS_DIR)/scan_chains.txt

save_stage 3_2_scan_stitch
