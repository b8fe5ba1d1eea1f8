# ============================================================================
# pdn.tcl  Power grid from the rails to the M9 supply pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M7 straps join them. The default via
# arrays break the cut spacing on V6 and on V8, so those cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run on M4 and take the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_4_pdn
