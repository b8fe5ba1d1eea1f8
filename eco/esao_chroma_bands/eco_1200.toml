# ============================================================================
# eco_1200.toml  ESAO of Cb and Cr held to 8 bands, 1.2 GHz grade
# ============================================================================

# The change of eco.toml on the grade's own netlist. There the band
# choice's select is a load enable (_12215_, an OA331): its A and B inputs
# carry the compare, with 36.4 to 37.9 ps of setup slack at SS, and its
# C1 input the state decode, with 268 ps. The term joins C1, which becomes
# state decode & !(choice step 4 & component != 0). An AOI22 takes the
# inverted state decode on both A pins, and on its B pins the step 4
# decode that feeds result_write and the chroma term. A NAND2 of the
# component register's QN pins gives the chroma term, and a spare inverter
# the inverted decode. The chroma term is the first new net on a gate input,
# so the function fault of make eco-check-faults drops that term, as it
# does in the block.

nets = ["eco_chroma", "eco_state_idle", "eco_state_load"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
pins = ["u_solver.u_esao_engine._12215_/C1"]
to   = "eco_state_load"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_047_nand_0"
takes = "component != 0, beside the component register"

[[spare]]
name  = "spare_047_inv_0"
takes = "inverted state decode"

[[spare]]
name  = "spare_047_aoi22"
takes = "state decode input of the band choice's load select"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_047_nand_0/A" = "@u_solver.u_esao_engine.component[0]$_DFFE_PP_/QN"
"spare_047_nand_0/B" = "@u_solver.u_esao_engine.component[1]$_DFFE_PP_/QN"
"spare_047_nand_0/Y" = "eco_chroma"
"spare_047_inv_0/A"  = "@u_solver.u_esao_engine._10092_/Y"
"spare_047_inv_0/Y"  = "eco_state_idle"
"spare_047_aoi22/B1" = "@u_solver.u_esao_engine._10523_/Y"
"spare_047_aoi22/B2" = "eco_chroma"
"spare_047_aoi22/A1" = "eco_state_idle"
"spare_047_aoi22/A2" = "eco_state_idle"
"spare_047_aoi22/Y"  = "eco_state_load"
