# ============================================================================
# picture.tcl  Layout picture from a DEF
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# The rails and straps would hide the cells, so a placed picture shows no
# metal, and a routed one shows the signal layers without the M8 and M9 mesh.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_METAL)] && $::env(PICTURE_METAL) eq "1"} {
  set hidden_layers {M1 V7 M8 V8 M9}
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list "Layers/$layer" false]
}

save_image -width 1000 {*}$hidden $::env(PICTURE_PNG)
