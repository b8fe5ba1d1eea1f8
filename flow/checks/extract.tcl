# ============================================================================
# extract.tcl  Parasitics of the final layout for the clock checks
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(CHECK_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# A layout without signal wires would extract to nothing and pass.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "extract: $::env(LAYOUT_DEF) has no routed signal net"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
puts "EXTRACTED $routed routed nets to $::env(LAYOUT_SPEF)"
