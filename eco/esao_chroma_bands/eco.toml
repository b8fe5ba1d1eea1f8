# ============================================================================
# eco.toml  ESAO of Cb and Cr held to 8 bands, on spare cells
# ============================================================================

# Cb and Cr choose their band count among 1, 2, 4 and 8 bands: at the last
# step of the choice (16 bands) the best J(N) is kept for them. The change
# is a rehearsal on the core clock and is not released. Its term joins the
# hold select of best_total and best_level, which lies on a clk path with
# 34 to 57 ps of setup slack at SS, so it shows what a spare gate a pitch
# away costs on a near-critical path.
# The select becomes hold | (choice step 4 & component != 0). An AO22 takes
# the old select on both A pins, and on its B pins the step 4 decode that
# feeds result_write and the chroma term. A NAND2 of the component
# register's QN pins gives the chroma term.

nets = ["eco_chroma", "eco_choose_hold"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
loads_of = "remap4890/Y"
to       = "eco_choose_hold"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_047_nand_0"
takes = "component != 0, beside the component register"

[[spare]]
name  = "spare_060_ao22"
takes = "hold select of the band choice"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_047_nand_0/A" = "@u_solver.u_esao_engine.component[0]$_DFFE_PP_/QN"
"spare_047_nand_0/B" = "@u_solver.u_esao_engine.component[1]$_DFFE_PP_/QN"
"spare_047_nand_0/Y" = "eco_chroma"
"spare_060_ao22/A1"  = "@remap4890/Y"
"spare_060_ao22/A2"  = "@remap4890/Y"
"spare_060_ao22/B1"  = "@u_solver.u_esao_engine._10802_/Y"
"spare_060_ao22/B2"  = "eco_chroma"
"spare_060_ao22/Y"   = "eco_choose_hold"
