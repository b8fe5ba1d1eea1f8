# ============================================================================
# views_load.tcl  Final database and one corner's cells for the views
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
# Views of a speed grade are named after the grade; the cell stays the block.
set top          [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $::env(DESIGN_TOP)}]
set corner       [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Technology, cells and the corner's timing
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

if {$corner ne ""} {
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform_dir/lib/NLDM/$file
    }
  }
  # The SRAMs have one typical view, which serves every corner.
  read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
}

read_db $::env(FINAL_ODB)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Constraints that name nothing or fail would leave the view timed
# otherwise than the block.
proc read_view_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "views: the constraints in $file gave warnings"
  }
}

# A view file gets its own first line in place of the writer's stamp, so
# that it names its source and stays the same from one build to the next.
proc finish_view {raw path header {drop {^\s*(#|/\*) *generated-by:}}} {
  set input [open $raw]
  set lines [split [read $input] "\n"]
  close $input
  while {[llength $lines] && [regexp $drop [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set output [open $path w]
  puts $output $header
  puts -nonewline $output [join $lines "\n"]
  close $output
  file delete $raw
}
