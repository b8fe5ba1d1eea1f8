# ============================================================================
# views_check_sdc.tcl  Hand-off constraints read alone on the final DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)

# The kit's own timing groups on output pins warn at every read.
suppress_message STA 1212

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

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
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

read_def $::env(FINAL_DEF)
read_spef $::env(VIEW_SPEF)

# The view must read in a fresh session with no message at all: a warning
# means a constraint that names nothing or a command left unread.
with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages] || [string match "*Error*" $messages]} {
  error "views: $::env(VIEW_SDC) gave warnings in a fresh session"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "VIEW SDC READ %s setup_ps %.1f hold_ps %.1f" [file tail $::env(VIEW_SDC)] $setup $hold]
