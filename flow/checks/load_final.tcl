# ============================================================================
# load_final.tcl  Final layout at one corner and mode
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CHECK_CORNER)

set_thread_count $::env(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Technology and cells of the corner
# ----------------------------------------------------------------------------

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

# The SRAMs have one typical view, which serves every corner.
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_def $::env(LAYOUT_DEF)

# The kit has one set of RC rules, so one extraction serves every corner.
# Placement estimates stand in only where asked for, on a layout before
# routing.
if {$::env(LAYOUT_SPEF) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics are placement estimates, not extracted"
} else {
  read_spef $::env(LAYOUT_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode, with the tree built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

proc sequential {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Every pin reached from a clock's source port through buffers, inverters,
# gates and clock gates, with the name of the clock. A register or macro
# ends a branch.
proc clock_tree_pins {} {
  set found {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets {}
    foreach source [get_property $clock sources] {
      lappend found [list $source $clock_name]
      lappend nets [get_nets [get_full_name $source]]
    }
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} continue
      dict set seen $net_name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend found [list $pin $clock_name]
        set cell [get_cells -of_objects $pin]
        if {![string match ICG* [get_property $cell ref_name]] && [sequential $cell]} continue
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend found [list $output $clock_name]
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend nets $output_net
          }
        }
      }
    }
  }
  return $found
}
