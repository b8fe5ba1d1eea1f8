# ============================================================================
# eco_compact.toml  ESAO of Cb and Cr held to 8 bands, compact derivative
# ============================================================================

# The change of eco.toml on the derivative's own netlist. Its hold select
# of best_total and best_level is remap6275 (an AO21, compare & step |
# state decode), and the term joins the state decode on B as in the block.
# The cluster of the component register, the state decode and the step 4
# decode (spare_032, 12 to 15 um from each) takes an inverter and the AO22,
# whose output then runs the 49 um to the select that the state decode ran
# before.
# The chroma term is the component == 0 decode (_10108_, an AND2x4)
# inverted. A NAND2 on the component register's QN pins would load them
# with 13 um of wire each, and those pins start ESAO paths with 33 ps of
# setup slack at SS.

nets = ["eco_chroma", "eco_state_hold"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
pins = ["remap6275/B"]
to   = "eco_state_hold"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_032_inv_0"
takes = "component != 0, from the component == 0 decode"

[[spare]]
name  = "spare_032_ao22"
takes = "state decode input of the band choice's hold select"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_032_inv_0/A"  = "@u_solver.u_esao_engine._10108_/Y"
"spare_032_inv_0/Y"  = "eco_chroma"
"spare_032_ao22/A1"  = "@u_solver.u_esao_engine._10734_/Y"
"spare_032_ao22/A2"  = "@u_solver.u_esao_engine._10734_/Y"
"spare_032_ao22/B1"  = "@u_solver.u_esao_engine._10802_/Y"
"spare_032_ao22/B2"  = "eco_chroma"
"spare_032_ao22/Y"   = "eco_state_hold"
