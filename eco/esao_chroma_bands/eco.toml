# ============================================================================
# eco.toml  ESAO of Cb and Cr held to 8 bands, on spare cells
# ============================================================================

# Cb and Cr choose their band count among 1, 2, 4 and 8 bands: at the last
# step of the choice (16 bands) the best J(N) is kept for them. The change
# is a rehearsal on the core clock and is not released.
# The hold select of best_total and best_level (remap4890, an AO21) is
# compare & step | state decode. Its compare input A2 has 33.7 ps of setup
# slack at SS, while the state decode reaches B with 380 ps, so the term
# joins B: it becomes state decode | (choice step 4 & component != 0). An
# AO22 beside the state decode's driver takes that decode on both A pins,
# and on its B pins the step 4 decode that feeds result_write and the
# chroma term. A NAND2 of the component register's QN pins gives the
# chroma term.

nets = ["eco_chroma", "eco_state_hold"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
pins = ["remap4890/B"]
to   = "eco_state_hold"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_047_nand_0"
takes = "component != 0, beside the component register"

[[spare]]
name  = "spare_047_ao22"
takes = "state decode input of the band choice's hold select"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_047_nand_0/A" = "@u_solver.u_esao_engine.component[0]$_DFFE_PP_/QN"
"spare_047_nand_0/B" = "@u_solver.u_esao_engine.component[1]$_DFFE_PP_/QN"
"spare_047_nand_0/Y" = "eco_chroma"
"spare_047_ao22/A1"  = "@u_solver.u_esao_engine._10734_/Y"
"spare_047_ao22/A2"  = "@u_solver.u_esao_engine._10734_/Y"
"spare_047_ao22/B1"  = "@u_solver.u_esao_engine._10802_/Y"
"spare_047_ao22/B2"  = "eco_chroma"
"spare_047_ao22/Y"   = "eco_state_hold"
