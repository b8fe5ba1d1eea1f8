# ============================================================================
# tools.mk  Tool commands of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH            = gatesyn
SYNTH_SCRIPT     = tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR              = laypnr -exit
PNR_HOOK         = tools/pnr_hook.tcl
PNR_REPORT_HOOK  = tools/report_hook.tcl
PNR_EFFORT      ?= normal

export PNR_EFFORT

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_JOB        = python3 tools/eqcheck_job.py

# The target of the equivalence run under the checker's own name
eqcheck: equivalence

.PHONY: eqcheck

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM              = poppy sim

# A netlist from X with the cell models, without timing:
# $(call sim_netlist,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_THREADS     ?= 4
sim_netlist      = $(SIM) -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS) $(4)
