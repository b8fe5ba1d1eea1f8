# ============================================================================
# spares.tcl  Spare-cell clusters on a grid over the rows
# ============================================================================

# Sourced by the global placement stage before the placer runs, so that the
# clusters stand fixed like the taps and the placer spreads the logic round
# them. Pitch and mix follow the specification's engineering changes section.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------

# role master tie: each input goes to one of the cluster's two tie nets
set cluster_cells {
  ff       SDFHx1_ASAP7_75t_R   0
  inv_0    INVx2_ASAP7_75t_L    0
  inv_1    INVx2_ASAP7_75t_L    0
  nand_0   NAND2x1_ASAP7_75t_L  0
  nand_1   NAND2x1_ASAP7_75t_L  0
  nor_0    NOR2x1_ASAP7_75t_L   0
  tie_0    TIELOx1_ASAP7_75t_R  -
  tie_1    TIELOx1_ASAP7_75t_R  -
  nor_1    NOR2x1_ASAP7_75t_L   0
  ao22     AO22x1_ASAP7_75t_L   1
  aoi22    AOI22x1_ASAP7_75t_L  1
  oai22    OAI22x1_ASAP7_75t_L  1
  xor      XOR2x1_ASAP7_75t_L   1
  buf      BUFx6f_ASAP7_75t_L   1
}

set cluster_width 0
foreach {role master tie} $cluster_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  incr cluster_width [$cell getWidth]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Fixed cells (macros with their halo, taps) and placement blockages
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {x0 y0 x1 y1 {boxes ""}} {
  if {$boxes eq ""} {
    set boxes $::keep_outs
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# The free span nearest a grid point: rows by distance from it, and in each
# row the site positions outward from it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
                     [[$row getSite] getWidth] [$row getOrient]]
}

proc nearest_span {gx gy width} {
  set reach_x [expr {$::pitch_x / 2 + $width}]
  set reach_y [expr {$::pitch_y / 2}]

  # A candidate span reaches up to two widths and one row past the search
  # window, so the keep-outs are gathered over that much more.
  set row_height [expr {[lindex $::rows 0 1] - [lindex $::rows 0 0]}]
  set near_x [expr {$reach_x + 2 * $width}]
  set near_y [expr {$reach_y + $row_height}]
  set boxes {}
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 < $gx - $near_x || $bx0 > $gx + $near_x || $by1 < $gy - $near_y || $by0 > $gy + $near_y} continue
    lappend boxes $box
  }
  lappend boxes {0 0 0 0}

  set candidates {}
  foreach row $::rows {
    lassign $row y0 y1
    lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $gy)}] $row]
  }
  set best {}
  set best_cost 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row
    if {$dy > $reach_y || ($best ne {} && $dy >= $best_cost)} break
    lassign $row y0 y1 x0 x1 site orient
    set start [expr {$x0 + (($gx - $width / 2 - $x0) / $site) * $site}]
    for {set offset 0} {$offset <= $reach_x} {incr offset $site} {
      if {$best ne {} && $dy + $offset >= $best_cost} break
      foreach x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {$x < $x0 || $x + $width > $x1} continue
        if {![span_free $x $y0 [expr {$x + $width}] $y1 $boxes]} continue
        set best [list $x $y0 $orient]
        set best_cost [expr {$dy + abs($x + $width / 2 - $gx)}]
        break
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set columns [expr {max(1, ([$core dx] + $pitch_x / 2) / $pitch_x)}]
set lines   [expr {max(1, ([$core dy] + $pitch_y / 2) / $pitch_y)}]
set step_x  [expr {[$core dx] / $columns}]
set step_y  [expr {[$core dy] / $lines}]

set clusters 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set gy [expr {[$core yMin] + $step_y / 2 + $line * $step_y}]

    # A grid point inside a macro takes no cluster; its neighbours cover the
    # rows along the macro's edge.
    if {![span_free $gx $gy [expr {$gx + 1}] [expr {$gy + 1}]]} continue
    set span [nearest_span $gx $gy $cluster_width]
    if {$span eq {}} continue
    lassign $span x y orient

    set prefix [format "spare_%03d" $clusters]
    set ties {}
    foreach index {0 1} {
      lappend ties [odb::dbNet_create $block ${prefix}_lo_$index]
    }
    foreach {role master tie} $cluster_cells {
      set cell [$db findMaster $master]
      set inst [odb::dbInst_create $block $cell ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$cell getWidth]
      if {$tie eq "-"} {
        [$inst findITerm L] connect [lindex $ties [string index $role end]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties $tie]
        }
      }
      # A spare flip-flop stays free for the tree builder and every other
      # spare is kept out of repair and threshold swaps.
      if {$role ne "ff"} {
        $inst setDoNotTouch 1
      }
    }
    lappend keep_outs [list [lindex $span 0] $y $x [expr {$y + [lindex [lindex $rows 0] 1] - [lindex [lindex $rows 0] 0]}]]
    foreach net $ties {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}

global_connect

puts [format "SPARES clusters %d grid %d x %d pitch %.2f x %.2f um cluster_width %.3f um" \
        $clusters $columns $lines [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}] \
        [expr {double($cluster_width) / $dbu}]]
