# ============================================================================
# floorplan.tcl  Outline, rows and tracks from the netlist area
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------

# Every flip-flop becomes its SDFH twin after the floorplan, so the outline
# counts the scan cells' area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is 3:2 with the long side north, sized so that cells and macros
# fill the utilization target, and rounded to whole rows and sites.
set utilization $::env(CORE_UTILIZATION)
set core_margin $::env(CORE_MARGIN)
set row_height  0.270
set site_width  0.054

set core_target [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set core_height [expr {round(sqrt($core_target / 1.5) / $row_height) * $row_height}]
set core_width  [expr {round(1.5 * $core_height / $site_width) * $site_width}]

# Once the outline is frozen, CORE_SIZE gives its width and height in um.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "FLOORPLAN cell_area_um2 %.1f macro_area_um2 %.1f core_um %.3f x %.3f die_um %.3f x %.3f utilization_pct %.2f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_1_floorplan
