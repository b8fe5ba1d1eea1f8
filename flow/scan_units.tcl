# ============================================================================
# scan_units.tcl  Scan flip-flops, their clocks and chain units
# ============================================================================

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

# Scan flip-flops by clock port
proc scan_flops {block} {
  set flops [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', not clk or ring_clk"
    }
    dict lappend flops $clock $inst
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Units of the chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage goes straight before its second, so that it
# feeds no other flip-flop and never ends a chain. A unit is {x y insts}.
proc units_of {block insts} {
  set seconds [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage1(.*)$} $name -> head tail]} {
      set partner [$block findInst $head.stage2$tail]
      if {$partner eq "NULL"} {
        error "scan: $name has no second stage"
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

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# chains: dict of chain number to its flip-flops from scan_in to scan_out.
# Returns the chain lengths and fails if the core chains differ by over 10%.
proc write_chain_file {chains core_chains ring_chain path} {
  set out [open $path w]
  puts $out "# chain position instance clock inverts"
  set lengths {}
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set position 0
    foreach inst [dict get $chains $chain] {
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
    [lindex $lengths end] $path]
  if {$longest > 1.1 * $shortest} {
    error "scan: core chains differ by more than 10%"
  }
  return $lengths
}
