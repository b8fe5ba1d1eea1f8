# ============================================================================
# eco.tcl  Metal-only change on the routed database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDefUnits]
set eco_dir $::env(ECO_DIR)
set top     $::env(DESIGN_TOP)

set eco_nets        {}
set eco_spares      {}
set eco_cuts        {}
set eco_connects    {}
set eco_chain_links {}
set eco_trial_edits {}
source $::env(ECO_PLAN)

# ----------------------------------------------------------------------------
# Look-ups
# ----------------------------------------------------------------------------

proc eco_iterm {reference} {
  set split [string last / $reference]
  set name  [string range $reference 0 [expr {$split - 1}]]
  set inst  [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $reference"
  }
  return $iterm
}

# A net by name, or the net on a pin as @INSTANCE/PIN
proc eco_net {reference} {
  if {[string index $reference 0] eq "@"} {
    set net [[eco_iterm [string range $reference 1 end]] getNet]
  } else {
    set net [$::block findNet $reference]
  }
  if {$net eq "NULL"} {
    error "eco: no net $reference"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The smallest other drive of a cell's family that fits its footprint;
# only the faults of make eco-check-faults call it.
proc eco_resize_smaller {name} {
  set inst   [$::block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+)x[0-9p]+(_.*)$} [$master getName] -> family suffix]} {
    error "eco: no drive in [$master getName]"
  }
  set best NULL
  foreach library [$::db getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^${family}x\[0-9p\]+${suffix}\$" [$candidate getName]]} continue
      if {$candidate eq $master || [$candidate getWidth] > [$master getWidth]} continue
      if {$best eq "NULL" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no smaller drive for [$master getName]"
  }
  $inst swapMaster $best
  puts "ECO trial resize $name [$master getName] -> [$best getName]"
}

# ----------------------------------------------------------------------------
# Spares as found
# ----------------------------------------------------------------------------

set spare_masters {
  ff    SDFHx1_ASAP7_75t_R   inv  INVx2_ASAP7_75t_L    nand  NAND2x1_ASAP7_75t_L
  nor   NOR2x1_ASAP7_75t_L   ao22 AO22x1_ASAP7_75t_L   aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L  xor  XOR2x1_ASAP7_75t_L   buf   BUFx6f_ASAP7_75t_L
}

# A spare is taken only while every input is on its cluster's tie nets and
# its output is free, so that a second ECO cannot take it again.
set spare_insts {}
foreach spare $eco_spares {
  lassign $spare name takes
  if {![regexp {^(spare_[0-9]{3})_([a-z0-9]+?)(_[01])?$} $name -> cluster role]} {
    error "eco: $name is not a spare"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name in the database"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $role]} {
    error "eco: $name is a [[$inst getMaster] getName], not a [dict get $spare_masters $role]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco: $name drives [$net getName] already"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${cluster}_lo_* [$net getName]])} {
      error "eco: $name/[[$iterm getMTerm] getName] is not tied, so the spare is in use"
    }
  }
  lappend spare_insts $inst
}

# ----------------------------------------------------------------------------
# Nets and pins, resolved before any edit
# ----------------------------------------------------------------------------

set moves {}
foreach cut $eco_cuts {
  lassign $cut kind source keep target
  if {$kind eq "loads"} {
    set driver [eco_iterm $source]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      error "eco: $source drives no net"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm isOutputSignal]} continue
      lappend sinks $iterm
    }
  } else {
    set sinks [lmap pin $source {eco_iterm $pin}]
  }
  set kept [lmap pin $keep {eco_iterm $pin}]
  foreach iterm $sinks {
    if {$iterm in $kept} continue
    lappend moves [list $iterm $target]
  }
  foreach iterm $kept {
    if {$iterm ni $sinks} {
      error "eco: kept pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not among the cut's sinks"
    }
  }
}

set joins {}
foreach connect $eco_connects {
  lassign $connect pin reference
  set iterm [eco_iterm $pin]
  if {[string index $reference 0] eq "@" || [$block findNet $reference] ne "NULL"} {
    set net [eco_net $reference]
  } elseif {$reference in $eco_nets} {
    set net $reference
  } else {
    error "eco: no net $reference"
  }
  lappend joins [list $iterm $net]
}

# A spare flip-flop is clocked from a leaf of an existing tree.
foreach join $joins {
  lassign $join iterm net
  set cell [[$iterm getInst] getMaster]
  if {[string match SDFH* [$cell getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    if {$net in $eco_nets || [$net getSigType] ne "CLOCK"} {
      error "eco: the clock pin of [[$iterm getInst] getName] joins a net that is not a clock leaf"
    }
  }
}

# A spare flip-flop joins the scan chain before the register that follows
# it: that register's scan input moves to the spare's output, and the spare
# takes the old scan source and the scan enable net of that register.
set chain_notes {}
foreach link $eco_chain_links {
  lassign $link spare following
  set scan_in [eco_iterm $following/SI]
  if {![string match SDFH* [[[$scan_in getInst] getMaster] getName]]} {
    error "eco: $following is not a scan flip-flop"
  }
  set source [$scan_in getNet]
  set enable [[eco_iterm $following/SE] getNet]
  if {$source eq "NULL" || $enable eq "NULL"} {
    error "eco: $following has no scan source or scan enable net"
  }
  foreach move $moves {
    if {[lindex $move 0] eq $scan_in} {
      error "eco: $following/SI is moved by a cut and by the chain link of $spare"
    }
  }
  set output ""
  foreach join $joins {
    lassign $join iterm net
    if {$iterm eq [eco_iterm $spare/QN]} {
      set output $net
    }
    if {$iterm in [list [eco_iterm $spare/SI] [eco_iterm $spare/SE]]} {
      error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is set by the chain link"
    }
  }
  if {$output eq ""} {
    error "eco: $spare/QN joins no net"
  }
  lappend joins [list $scan_in $output] [list [eco_iterm $spare/SI] $source] [list [eco_iterm $spare/SE] $enable]
  lappend chain_notes [format "ECO chain %s before %s, scan source %s, scan enable %s" $spare $following \
                         [$source getName] [$enable getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set created {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  dict set created $name [odb::dbNet_create $block $name]
  lappend touched [dict get $created $name]
}

# The spares and their tie nets are dont-touch for repair; the flag is
# lifted for the edit and set again on every spare taken.
set relock {}
foreach inst $spare_insts {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend relock $net
    }
  }
}

# A pin may also be tied to the cluster's other tie net, as the function
# fault of eco-check-faults does.
foreach join $joins {
  set net [lindex $join 1]
  if {$net ni $eco_nets && [string match spare_*_lo_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend relock $net
  }
}

set moved 0
foreach move $moves {
  lassign $move iterm target
  lappend touched [$iterm getNet]
  $iterm disconnect
  if {$target ne ""} {
    $iterm connect [dict get $created $target]
  }
  incr moved
}

foreach join $joins {
  lassign $join iterm net
  if {[dict exists $created $net]} {
    set net [dict get $created $net]
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

foreach edit $eco_trial_edits {
  eval $edit
}

foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $relock] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1

set markers 0
if {[file exists $eco_dir/eco_drc.rpt]} {
  set report [open $eco_dir/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Spares against the logic they join
# ----------------------------------------------------------------------------

foreach spare $eco_spares inst $spare_insts {
  lassign $spare name takes
  lassign [eco_centre $inst] x y
  set nearest ""
  set distance -1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    # The scan pins join the chain wherever the spare lies, so they give no reach.
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[string match spare_* [$peer getName]]} continue
      lassign [eco_centre $peer] px py
      set span [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < 0 || $span < $distance} {
        set distance $span
        set nearest [$peer getName]
      }
    }
  }
  puts [format "ECO spare %s %s takes {%s} nearest %s distance_um %.2f" $name \
          [[$inst getMaster] getName] $takes [expr {$nearest eq "" ? "-" : $nearest}] \
          [expr {$distance < 0 ? -1.0 : double($distance) / $dbu}]]
}

foreach note $chain_notes {
  puts $note
}
puts [format "ECO nets_created %d sinks_moved %d pins_connected %d chain_links %d nets_rerouted %d router_markers %d antenna_violations %d" \
        [llength $eco_nets] $moved [llength $joins] [llength $eco_chain_links] [llength $touched] $markers $antennas]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches.
write_db  $eco_dir/$top.odb
write_def $eco_dir/$top.def

set empty_cells {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
  lappend empty_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $empty_cells $eco_dir/$top.v

if {$markers > 0} {
  error "eco: the router left $markers markers, see $eco_dir/eco_drc.rpt"
}
