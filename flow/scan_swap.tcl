# ============================================================================
# scan_swap.tcl  Every flip-flop swapped for its SDFH scan twin
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]

if {$scan_en eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin takes the flop's name, clock, data and output. SE goes to
# scan_en. Until the chains are stitched by location after global placement,
# SI takes the flop's own QN, which loads each output as a chain will and
# needs no tie net.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set plain 0
set scan  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    incr plain
  }
}
puts "SCAN swapped $swapped scan_flops $scan other_flops $plain"
if {$plain > 0} {
  error "scan_swap: $plain flip-flops or latches have no SDFH twin"
}

global_connect

save_stage 2_6_scan
