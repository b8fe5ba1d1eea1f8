# ============================================================================
# macro_place.tcl  SRAM placement along the data flow
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$unit\\.u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] macros match $unit"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------

# Both buffers are flush with the north edge at the two ends of the window,
# which spans the sample bus pins, and their pins face the window logic. One
# M4 pitch is left so that the snap to the pin tracks stays inside the core.
set track_step 0.048
lassign $::env(WINDOW_SPAN) west_share east_share
set window_west [expr {$core_x0 + $west_share * $core_width}]
set window_east [expr {$core_x0 + $east_share * $core_width}]

set buffer0 [find_macro u_win_buf0]
lassign [macro_size $buffer0] width height
place_macro -macro_name [$buffer0 getName] -orientation MY \
  -location [list $window_west [expr {$core_y1 - $height - $track_step}]]

set buffer1 [find_macro u_win_buf1]
lassign [macro_size $buffer1] width height
place_macro -macro_name [$buffer1 getName] -orientation R0 \
  -location [list [expr {$window_east - $width}] [expr {$core_y1 - $height - $track_step}]]

# ----------------------------------------------------------------------------
# Correlation memories
# ----------------------------------------------------------------------------

# A channel of about 25 um between the two memories holds the fold engine.
set unit_channel 25.0

set corr0 [find_macro u_corr_mem0]
lassign [macro_size $corr0] width height
place_macro -macro_name [$corr0 getName] -orientation MY -location [list $core_x0 $core_y0]

set corr1 [find_macro u_corr_mem1]
place_macro -macro_name [$corr1 getName] -orientation R0 \
  -location [list [expr {$core_x0 + $width + $unit_channel}] $core_y0]

# ----------------------------------------------------------------------------
# Solver store
# ----------------------------------------------------------------------------

set solve [find_macro u_solve_mem]
lassign [macro_size $solve] width height
place_macro -macro_name [$solve getName] -orientation R0 \
  -location [list [expr {($core_x0 + $core_x1 - $width) / 2}] $core_y0]

# ----------------------------------------------------------------------------
# ESAO memories
# ----------------------------------------------------------------------------

set esao1 [find_macro u_esao_mem1]
lassign [macro_size $esao1] width height
place_macro -macro_name [$esao1 getName] -orientation R0 \
  -location [list [expr {$core_x1 - $width}] $core_y0]

set esao0 [find_macro u_esao_mem0]
place_macro -macro_name [$esao0 getName] -orientation MY \
  -location [list [expr {$core_x1 - 2 * $width - $unit_channel}] $core_y0]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A soft halo keeps the placer's cells off the macro edges but leaves room
# for repair buffers at the pins. A gap to the core edge that is too narrow
# for useful logic is closed the same way; the unit channels stay open. Gaps
# within the row halo have no rows to close.
set halo          $::env(MACRO_HALO)
set narrow_gap    $::env(MACRO_EDGE_GAP)
set row_halo      $::env(MACRO_ROW_HALO)

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]

  create_blockage -soft -inst [$inst getName] -region [list \
    [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
    [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]

  foreach {side gap region} [list \
      west  [expr {$x0 - $core_x0}] [list $core_x0 $y0 $x0 $y1] \
      east  [expr {$core_x1 - $x1}] [list $x1 $y0 $core_x1 $y1] \
      south [expr {$y0 - $core_y0}] [list $x0 $core_y0 $x1 $y0] \
      north [expr {$core_y1 - $y1}] [list $x0 $y1 $x1 $core_y1]] {
    if {$gap > $row_halo && $gap < $narrow_gap} {
      create_blockage -soft -region $region
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "MACRO %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

save_stage 2_2_macros
