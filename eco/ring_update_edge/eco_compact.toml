# ============================================================================
# eco_compact.toml  Ring update at its first edge, compact derivative
# ============================================================================

# The registered ring_update masks itself one ring_clk cycle later, so that
# an update held high writes the shadow once (update = port_update &
# ~update_held). The port register has only QN, so the spare flip-flop
# samples ~port_update and its QN is update_held. One NOR gives update and a
# spare inverter gives ~update to every sink that reads ~port_update now.
# The derivative's layout has its own placement, so its chain runs from
# the port register through two repair inverters (rebuffer5457 and 5458)
# on to the ring reset's first synchronizer stage. The cut keeps the first
# inverter on the port register, and the spare flip-flop of the nearest
# cluster, 9.7 um away, joins the chain between the second inverter and
# that stage.

nets = ["eco_update_held", "eco_update", "eco_update_n"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
loads_of = "u_ring.port_update$_DFF_P_/QN"
except   = ["rebuffer5457/A"]
to       = "eco_update_n"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_064_ff"
takes = "update_held, on the clock leaf of the port register"

[[spare]]
name  = "spare_064_nor_0"
takes = "update"

[[spare]]
name  = "spare_064_inv_0"
takes = "~update, for the sinks of ~port_update"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

[[chain]]
spare = "spare_064_ff"
next  = "u_ring_reset.u_ring_rst_sync.stage1$_DFF_P_"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_064_ff/CLK"  = "@u_ring.port_update$_DFF_P_/CLK"
"spare_064_ff/D"    = "@u_ring.port_update$_DFF_P_/QN"
"spare_064_ff/QN"   = "eco_update_held"
"spare_064_nor_0/A" = "@u_ring.port_update$_DFF_P_/QN"
"spare_064_nor_0/B" = "eco_update_held"
"spare_064_nor_0/Y" = "eco_update"
"spare_064_inv_0/A" = "eco_update"
"spare_064_inv_0/Y" = "eco_update_n"
