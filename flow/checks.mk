# ============================================================================
# checks.mk  Project's own sign-off scripts on the final layout
# ============================================================================

CHECKS_DIR           ?= build/checks
FINAL_DEF            ?= $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_V              ?= $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_SPEF           ?= $(CHECKS_DIR)/$(DESIGN_TOP).spef
SCAN_CHAIN_FILE      ?= $(REPORTS_DIR)/scan_chains.txt
SIM_MODELS           ?= tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
SIM_SEED             ?= 1
CHECK_SDCS           ?= $(wildcard constraints/*.sdc)
CHECK_CORNERS        ?= SS TT FF
CHECK_THREADS        ?= 4
OPENROAD_CHECK       ?= openroad -no_init -exit -threads $(CHECK_THREADS)

SIGNOFF_SCRIPTS       = scan-shift four-state final-pins clock-slew clock-skew final-vt-mix final-utilization \
                        spares liberty-ports final-equivalence

export CHECK_THREADS

# ----------------------------------------------------------------------------
# Simulation of the final netlist
# ----------------------------------------------------------------------------

$(CHECKS_DIR)/cells/cells.f: flow/checks/cell_models.py
	python3 flow/checks/cell_models.py --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/cells

# sim_files LIST,TESTBENCH: cell models, SRAM models, netlist and testbench
define sim_files
	@test -f $(FINAL_V) || (echo "FAIL $(FINAL_V) is missing"; exit 1)
	cat $(CHECKS_DIR)/cells/cells.f > $(1)
	printf '%s\n' $(SIM_MODELS) $(FINAL_V) $(2) >> $(1)
endef

scan-shift: $(CHECKS_DIR)/cells/cells.f
	python3 flow/checks/scan_chains.py --netlist $(FINAL_V) --chains $(SCAN_CHAIN_FILE) \
	  --expect $(CHECKS_DIR)/scan_expect.txt
	$(call sim_files,$(CHECKS_DIR)/scan_shift.f,flow/checks/scan_shift_tb.sv)
	$(call sim_netlist,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,$(SIM_SEED),+chains=$(CHECKS_DIR)/scan_expect.txt) \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1 || (tail -30 $(CHECKS_DIR)/scan_shift.log; exit 1)
	tail -3 $(CHECKS_DIR)/scan_shift.log
	grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_shift.log

four-state: $(CHECKS_DIR)/cells/cells.f
	$(call sim_files,$(CHECKS_DIR)/four_state.f,flow/checks/four_state_tb.sv)
	$(call sim_netlist,$(CHECKS_DIR)/four_state.f,four_state_tb,$(SIM_SEED),+clk_period=$(CLK_PERIOD_PS)) \
	  > $(CHECKS_DIR)/four_state.log 2>&1 || (tail -30 $(CHECKS_DIR)/four_state.log; exit 1)
	tail -3 $(CHECKS_DIR)/four_state.log
	grep -q "^FOUR-STATE PASS" $(CHECKS_DIR)/four_state.log

# ----------------------------------------------------------------------------
# Pins, threshold mix and utilization of the final layout
# ----------------------------------------------------------------------------

final-pins:
	python3 flow/checks/final_pins.py --pin-order $(PIN_ORDER) --core-margin $(CORE_MARGIN) $(FINAL_DEF)

final-vt-mix:
	python3 flow/scripts/vt_mix.py $(FINAL_DEF)

# Spare clusters as placed, tied and free, their share of the standard-cell
# area and their reach from every register (specification, engineering
# changes)
SPARE_DEF       ?= $(FINAL_DEF)
SPARE_REFERENCE ?= $(RESULTS_DIR)/3_1_global_place.def
SPARE_DISTANCE  ?= 25
SPARE_SHARE     ?= 1 2

spares:
	python3 flow/scripts/spare_report.py --platform $(PLATFORM_DIR) --reference $(SPARE_REFERENCE) \
	  --bound-um $(SPARE_DISTANCE) --share-pct $(SPARE_SHARE) $(SPARE_DEF)

# The 54% target is the scan netlist's cells and the macros over the frozen
# core, read at the floorplan of the same build; the final figure, with the
# tree and repair buffers, is printed for the records.
final-utilization:
	python3 flow/scripts/utilization.py --platform $(PLATFORM_DIR) --target $(CORE_UTILIZATION) \
	  --tolerance $(UTIL_TOLERANCE) --core-margin $(CORE_MARGIN) $(RESULTS_DIR)/2_6_scan.def
	python3 flow/scripts/utilization.py --platform $(PLATFORM_DIR) --target $(CORE_UTILIZATION) \
	  --core-margin $(CORE_MARGIN) $(FINAL_DEF)

# The final netlist against the RTL, with scan_en held at 0 and the scan
# outputs left out, as in the proof behind placement. A proof from reset
# cannot reach a gate changed deep in a lane or in the solver's schedule
# and ends there without an answer (run equiv-01), so the netlist is first
# proved against its own synthesis register by register, which decides such
# a gate in seconds.
EQUIV_FINAL_DIR ?= $(BUILD)/equivalence_final

final-equivalence: $(FINAL_V)
	@test -f $(NETLIST) || (echo "FAIL $(NETLIST) is missing"; exit 1)
	$(EQUIV_JOB) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --netlist $(FINAL_V) --golden-netlist $(NETLIST) \
	  --work $(EQUIV_FINAL_DIR)_registers --threads $(THREADS)
	$(EQUIV_JOB) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --netlist $(FINAL_V) --stages $(SYNTH_DIR)/stages \
	  --work $(EQUIV_FINAL_DIR) --threads $(THREADS) \
	  $(addprefix --parameter ,$(DESIGN_PARAMETERS)) $(DESIGN_SOURCES)

# Two copies of the final netlist with one gate changed each: the inverter
# that drives res_data[0] becomes a buffer, and an AND2 or OR2 four gates
# before a partial product register of lane 7 takes the other function.
# final-equivalence must fail on both (exit 1, not equivalent). The final
# database is named old, so that the sub-make never rebuilds the layout.
EQUIV_FAULTS = output lane

final-equivalence-faults: $(FINAL_V)
	@for fault in $(EQUIV_FAULTS); do \
	  dir=$(BUILD)/equivalence_fault_$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  python3 flow/scripts/netlist_fault.py --fault $$fault --out $$dir/$(DESIGN_TOP).v $(FINAL_V) || exit 1; \
	  $(MAKE) --no-print-directory -o $(FINAL_ODB) final-equivalence FINAL_V=$$dir/$(DESIGN_TOP).v \
	    EQUIV_FINAL_DIR=$$dir/equivalence > $$dir/check.log 2>&1; \
	  tail -3 $$dir/check.log; \
	  if grep -q "^EQCHECK exit 1:" $$dir/check.log; then echo "FAULT $$fault: equivalence check failed as it must"; \
	  else echo "FAULT $$fault: equivalence check did not find the fault"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Clock trees of the final layout
# ----------------------------------------------------------------------------

# The checks take the final layout as it stands and never rebuild it, so the
# extraction is redone here only when the DEF is newer than its parasitics.
EXTRACT_LOG = $(FINAL_SPEF:.spef=_extract.log)

final-spef:
	@test -f $(FINAL_DEF) || (echo "FAIL $(FINAL_DEF) is missing"; exit 1)
	@mkdir -p $(dir $(FINAL_SPEF))
	if [ ! $(FINAL_SPEF) -nt $(FINAL_DEF) ]; then \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(FINAL_SPEF) $(OPENROAD_CHECK) flow/checks/extract.tcl \
	    > $(EXTRACT_LOG) 2>&1 || { tail -20 $(EXTRACT_LOG); exit 1; }; \
	fi
	grep -h "^EXTRACTED" $(EXTRACT_LOG)

clock-slew: final-spef
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(FINAL_SPEF) python3 flow/checks/clock_slew.py \
	  --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --corners $(CHECK_CORNERS) \
	  --openroad "$(OPENROAD_CHECK)" --script flow/checks/clock_slew.tcl --log-dir $(CHECKS_DIR) \
	  $(CHECK_SDCS)

# One session for each mode and corner, as the timer reads one corner at a
# time; the report is kept for the run records.
clock-skew: final-spef
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_skew.rpt
	for mode in func=$(SDC_FUNC) shift=$(SDC_SHIFT); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_skew_$${mode%%=*}_$$corner.log; \
	    CHECK_MODE=$${mode%%=*} CHECK_SDC=$${mode#*=} CHECK_CORNER=$$corner \
	      LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(FINAL_SPEF) \
	      $(OPENROAD_CHECK) flow/checks/clock_skew.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h "^CLOCK" $$log >> $(CHECKS_DIR)/clock_skew.rpt || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	cat $(CHECKS_DIR)/clock_skew.rpt

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Every script runs, whatever an earlier one gave, and the target fails if
# any failed.
signoff-scripts:
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$check"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF SCRIPTS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF SCRIPTS PASS"

.PHONY: spares scan-shift four-state final-pins final-vt-mix final-utilization final-spef clock-slew clock-skew final-equivalence \
        final-equivalence-faults signoff-scripts
