# ============================================================================
# pin_place.tcl  Ports placed from the pin order file
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc expand_ports {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
    return [list $word]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set ports {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend ports "$bus\[$bit\]"
  }
  return $ports
}

set groups {}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    lappend groups [list [lrange $line 1 3] [lrange $line 4 end] {}]
    continue
  }
  if {![llength $groups]} {
    error "pin_place: port $line stands before the first group"
  }
  set last [lindex $groups end]
  lset groups end 2 [concat [lindex $last 2] [expand_ports $line]]
}
close $file

# Every port is placed exactly once.
set listed {}
foreach group $groups {
  foreach port [lindex $group 2] {
    if {[dict exists $listed $port]} {
      error "pin_place: $port is listed twice"
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "pin_place: $port is no port of the design"
    }
    dict set listed $port 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    error "pin_place: [$bterm getName] has no place in the pin order"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are spread evenly over their span and alternate between the group's
# layers, each snapped to a free track on the die edge.
foreach group $groups {
  lassign $group span layers ports
  lassign $span edge start end
  set count [llength $ports]
  switch $edge {
    north {
      set low  [expr {double([$core xMin]) / $dbu}]
      set high [expr {double([$core xMax]) / $dbu}]
      set fixed [expr {double([$die yMax]) / $dbu}]
    }
    west {
      set low  [expr {double([$core yMin]) / $dbu}]
      set high [expr {double([$core yMax]) / $dbu}]
      set fixed [expr {double([$die xMin]) / $dbu}]
    }
    default {
      error "pin_place: edge $edge is not in the floorplan"
    }
  }
  set from [expr {$low + $start * ($high - $low)}]
  set step [expr {($end - $start) * ($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "north"} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

save_stage 2_5_pins
