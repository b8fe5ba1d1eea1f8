# ============================================================================
# eco_compact.toml  Ring update at its first edge, compact derivative
# ============================================================================

# The registered ring_update masks itself one ring_clk cycle later, so that
# an update held high writes the shadow once (update = port_update &
# ~update_held). The port register has only QN, so the spare flip-flop
# samples ~port_update and its QN is update_held. One NOR gives update and a
# spare inverter gives ~update to every sink that reads ~port_update now.
# The spares are those of cluster 068, the nearest to the port register.
#
# In the derivative ~port_update reaches the NAND u_ring._248_ through the
# repair buffer rebuffer5723, which also starts the scan path to the ring
# reset's first synchronizer stage at the west edge. The buffer stays on
# the port register for that scan path, and the NAND's pin is cut alone.
#
# The spare flip-flop joins chain 15 ahead of the port register, after
# port_si. Both registers sit beside the cluster on one clock leaf, so the
# spare's scan input and output stay short. Linked after the port register,
# its QN would drive the 185 um scan path to the west edge.

nets = ["eco_update_held", "eco_update", "eco_update_n"]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

[[cut]]
loads_of = "u_ring.port_update$_DFF_P_/QN"
except   = ["rebuffer5723/A"]
to       = "eco_update_n"

[[cut]]
pins = ["u_ring._248_/A"]
to   = "eco_update_n"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

[[spare]]
name  = "spare_068_ff"
takes = "update_held, on the clock leaf of the port register"

[[spare]]
name  = "spare_068_nor_0"
takes = "update"

[[spare]]
name  = "spare_068_inv_0"
takes = "~update, for the sinks of ~port_update"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

[[chain]]
spare = "spare_068_ff"
next  = "u_ring.port_update$_DFF_P_"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

[connect]
"spare_068_ff/CLK"  = "@u_ring.port_update$_DFF_P_/CLK"
"spare_068_ff/D"    = "@u_ring.port_update$_DFF_P_/QN"
"spare_068_ff/QN"   = "eco_update_held"
"spare_068_nor_0/A" = "@u_ring.port_update$_DFF_P_/QN"
"spare_068_nor_0/B" = "eco_update_held"
"spare_068_nor_0/Y" = "eco_update"
"spare_068_inv_0/A" = "eco_update"
"spare_068_inv_0/Y" = "eco_update_n"
