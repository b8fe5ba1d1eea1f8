# ============================================================================
# eco_1200.toml  Ring update at its first edge, 1.2 GHz grade
# ============================================================================

# The registered ring_update masks itself one ring_clk cycle later, so that
# an update held high writes the shadow once (update = port_update &
# ~update_held). The port register has only QN, so the spare flip-flop
# samples ~port_update and its QN is update_held. One NOR gives update and a
# spare inverter gives ~update to every sink that reads ~port_update now.
# The grade's layout has its own placement, so its chain runs from the
# port register on to chain_status[31]. The spare flip-flop joins the
# chain between the two, so the cut keeps that scan input for the chain
# link to move.

nets = ["eco_update_held", "eco_update", "eco_update_n"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
loads_of = "u_ring.port_update$_DFF_P_/QN"
except   = ["u_ring.chain_status[31]$_DFF_P_/SI"]
to       = "eco_update_n"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_079_ff"
takes = "update_held, on the clock leaf of the port register"

[[spare]]
name  = "spare_079_nor_0"
takes = "update"

[[spare]]
name  = "spare_079_inv_0"
takes = "~update, for the sinks of ~port_update"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

[[chain]]
spare = "spare_079_ff"
next  = "u_ring.chain_status[31]$_DFF_P_"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_079_ff/CLK"  = "@u_ring.port_update$_DFF_P_/CLK"
"spare_079_ff/D"    = "@u_ring.port_update$_DFF_P_/QN"
"spare_079_ff/QN"   = "eco_update_held"
"spare_079_nor_0/A" = "@u_ring.port_update$_DFF_P_/QN"
"spare_079_nor_0/B" = "eco_update_held"
"spare_079_nor_0/Y" = "eco_update"
"spare_079_inv_0/A" = "eco_update"
"spare_079_inv_0/Y" = "eco_update_n"
