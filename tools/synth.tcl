# ============================================================================
# synth.tcl  Synthesis of tamega_alf at the slow corner
# ============================================================================

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so it sets the units and is the first choice of each cell.
# The macros come last, since their views are in ns and pF.
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]

read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram7_128x64.lef \
  $lef_dir/fakeram_256x128.lef]

# Every flip-flop must have a scan twin of the same edge (DFFHQN to SDFH), so
# the Q flop, the falling-edge and asynchronous flops and the latches are
# barred. Scan flops come in after the floorplan, clock gates from the RTL
# alone (no gating is inferred), and the smallest cells with crowded pins stay
# out as in the platform.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* \
  SDF*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Modules are kept only to group the cells by unit; logic is optimized across
# their borders and the netlist is written flat.
set_keep_hierarchy -all -across

# Registers keep their RTL names and polarity, so the equivalence check and
# the scan swap can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach setting $::env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(DESIGN_SOURCES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL places its clock gates, and they stay as placed.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_estimate -path_count 20  > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/checks.rpt
report_cell_usage               > $out_dir/cell_usage.rpt
report_design_area              > $out_dir/area.rpt

write_netlist -flat -paths $out_dir/$top.v
