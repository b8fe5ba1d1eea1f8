# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

set core_chains 15
set ring_chain  15
set strips      4

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# A flip-flop's clock net is followed up through clock gates and buffers to
# its clock port.
set net_clock [dict create]
proc clock_of {net} {
  global net_clock
  set name [$net getName]
  if {[dict exists $net_clock $name]} {
    return [dict get $net_clock $name]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set clock [clock_of [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set clock [clock_of [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set net_clock $name $clock
  return $clock
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not clk or ring_clk"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Units of the chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage goes straight before its second, so that it
# feeds no other flip-flop and never ends a chain.
proc units_of {insts} {
  global block
  set seconds [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage1(.*)$} $name -> head tail]} {
      set partner [$block findInst $head.stage2$tail]
      if {$partner eq "NULL"} {
        error "scan_stitch: $name has no second stage"
      }
      dict set seconds [$partner getName] $inst
    }
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {\.stage1} $name]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $seconds $name]} {
      lappend units [list $x $y [list [dict get $seconds $name] $inst]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Units cut into groups of equal flip-flop count, in the order given.
proc split_units {units groups} {
  set total [unit_count $units]
  set result {}
  set group {}
  set taken 0
  set index 1
  foreach unit $units {
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $groups && $taken >= round(double($total) * $index / $groups)} {
      lappend result $group
      set group {}
      incr index
    }
  }
  lappend result $group
  return $result
}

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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Core chains take horizontal bands from north to south, in the order of
# their scan inputs along the west edge.
set port_rank {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend port_rank [list $chain [[$bterm getBBox] yMin]]
}
set core_bands [split_units [lsort -real -decreasing -index 1 [units_of [dict get $flops clk]]] $core_chains]

set chains [dict create]
foreach rank [lsort -integer -decreasing -index 1 $port_rank] band $core_bands {
  dict set chains [lindex $rank 0] [order_band $band]
}
dict set chains $ring_chain [order_band [units_of [dict get $flops ring_clk]]]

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

  # The port buffer of scan_out takes the last QN in place of its tie.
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
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
}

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

set chain_file $::env(REPORTS_DIR)/scan_chains.txt
set out [open $chain_file w]
puts $out "# chain position instance clock inverts"
set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set order [dict get $chains $chain]
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set position 0
  foreach inst $order {
    # SDFH cells have only QN, so every cell inverts what it shifts.
    set inverts [expr {[[$inst getMaster] findMTerm Q] eq "NULL" ? 1 : 0}]
    puts $out "$chain $position [$inst getName] $clock $inverts"
    incr position
  }
  lappend lengths $position
}
close $out

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
puts [format "SCAN chains %d core_lengths %d to %d spread_pct %.2f ring_length %d file %s" \
  [dict size $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
  [lindex $lengths end] $chain_file]
if {$longest > 1.1 * $shortest} {
  error "scan_stitch: core chains differ by more than 10%"
}

save_stage 3_2_scan_stitch
