# ============================================================================
# cts.tcl  Clock trees of clk and ring_clk at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM is clocked through a gate of its own, which stays on the tree
# like the block's other gates, so that the tree builder balances the SRAM
# clock pin against the registers. The builder puts a buffer behind the gate
# for the pin's 25 fF.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives the clock pin of [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and so the derated part of it, short.
# Leaves take up to CTS_CLUSTER_SIZE clock pins within CTS_CLUSTER_DIAMETER
# um, where the slew aim allows. A skew bound of 0 builds no skew on purpose.
clock_tree_synthesis \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -max_slew                     $::env(CTS_MAX_SLEW)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage 4_1_cts
