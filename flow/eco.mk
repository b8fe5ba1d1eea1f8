# ============================================================================
# eco.mk  Metal-only ECOs on the final database and their checks
# ============================================================================

# make eco ECO=eco/NAME [GRADE=1200|compact] takes the configuration's
# final database, applies eco/NAME/eco.toml (eco_GRADE.toml where a
# configuration needs its own spares) on spare cells, routes the touched
# nets again and writes the database, DEF, GDS, netlist and views into
# $(BUILD)/eco/NAME. The RTL and the scripts of the frozen design stay as
# they are.

ECO             ?=
ECO_FAULT       ?=
ECO_NAME         = $(notdir $(patsubst %/,%,$(ECO)))
ECO_DIR          = $(BUILD)/eco/$(ECO_NAME)$(if $(ECO_FAULT),_fault_$(ECO_FAULT))
ECO_DESCRIPTION  = $(firstword $(wildcard $(ECO)/eco_$(GRADE).toml) $(ECO)/eco.toml)
ECO_PATCH        = $(ECO)/rtl.patch

# The start: the grade's final database, DEF, GDS and scan chain file
ECO_START_ODB    ?= $(FINAL_ODB)
ECO_START_DEF    ?= $(FINAL_DEF)
ECO_START_GDS    ?= $(FINAL_GDS)
ECO_START_CHAINS ?= $(SCAN_CHAIN_FILE)

ECO_PLAN         = $(ECO_DIR)/plan.tcl
ECO_ODB          = $(ECO_DIR)/$(DESIGN_TOP).odb
ECO_DEF          = $(ECO_DIR)/$(DESIGN_TOP).def
ECO_V            = $(ECO_DIR)/$(DESIGN_TOP).v
ECO_GDS          = $(ECO_DIR)/$(DESIGN_TOP).gds
ECO_RTL_DIR      = $(ECO_DIR)/source
ECO_SOURCES      = $(addprefix $(ECO_RTL_DIR)/,$(DESIGN_SOURCES))
ECO_REPORTS      = $(ECO_DIR)/reports
ECO_CHAINS       = $(ECO_DIR)/scan_chains.txt
ECO_SYNTH_DIR    = $(ECO_DIR)/synth

ECO_SIGNOFF_CONFIG ?= signoff/tamega_alf$(if $(filter 1125,$(GRADE)),,_$(GRADE))_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff/eco_$(ECO_NAME)$(if $(filter 1125,$(GRADE)),,_$(GRADE))
ECO_SIGNOFF_GROUPS ?= timing,layout,decks,frozen

eco_given = @test -n "$(ECO)" -a -f "$(ECO_DESCRIPTION)" || (echo "eco: give ECO=eco/NAME with an eco.toml"; exit 1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(ECO_PLAN): $(ECO_DESCRIPTION) flow/scripts/eco_plan.py
	$(eco_given)
	python3 flow/scripts/eco_plan.py $(if $(ECO_FAULT),--fault $(ECO_FAULT)) --out $@ $(ECO_DESCRIPTION)

# The views are made again after every new layout of the change.
$(ECO_ODB): $(ECO_PLAN) $(ECO_START_ODB) flow/eco.tcl flow/load.tcl
	@mkdir -p $(ECO_DIR)
	rm -rf $(ECO_DIR)/views $(ECO_DIR)/views_logs
	ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) STAGE_INPUT=$(ECO_START_ODB) \
	  taskset -c $(PIN_CPUS) $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/eco.log; rm -f $@; exit 1)
	grep -h "^ECO" $(ECO_DIR)/eco.log

$(ECO_DEF) $(ECO_V): $(ECO_ODB)
	@test -f $@

$(ECO_GDS): $(ECO_DEF) flow/scripts/gds_merge.py
	taskset -c $(PIN_CPUS) $(PYTHON_EXE) flow/scripts/gds_merge.py --platform $(PLATFORM_DIR) \
	  --def $(ECO_DEF) --work $(ECO_DIR) --gds $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/gds.log; exit 1)
	tail -1 $(ECO_DIR)/gds.log

eco-layout: $(ECO_ODB) $(ECO_GDS)

# The views of the change, by the rules of the block's views. The ECO's
# files are named old (-o), so that the sub-make never rebuilds them from
# the block's final stage.
eco-views: eco-layout
	$(MAKE) --no-print-directory -o $(ECO_ODB) -o $(ECO_DEF) -o $(ECO_V) -o $(ECO_GDS) ECO= \
	  VIEWS_DIR=$(ECO_DIR)/views VIEWS_LOG_DIR=$(ECO_DIR)/views_logs \
	  FINAL_ODB=$(ECO_ODB) FINAL_DEF=$(ECO_DEF) FINAL_V=$(ECO_V) FINAL_GDS=$(ECO_GDS) views

eco-netlist: $(ECO_V)

eco: eco-layout eco-views
	$(eco_given)
	@echo "eco: $(ECO_NAME) written to $(ECO_DIR)"

# ----------------------------------------------------------------------------
# Timing at SS and FF in both modes, start and change
# ----------------------------------------------------------------------------

# The worst figures of start and change, the worst paths through every new
# net and into every spare flip-flop taken, and every endpoint reached
# through a new net with its slack on the start (reports/endpoints.txt); the
# worst of those for each net, check, mode and corner close timing.txt.

eco-timing: $(ECO_ODB) flow/eco_paths.tcl flow/report_stage.tcl
	@mkdir -p $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/timing.txt $(ECO_REPORTS)/endpoints.txt
	for layout in start=$(ECO_START_ODB) eco=$(ECO_ODB); do \
	  for mode in func=$(SDC_FUNC) shift=$(SDC_SHIFT); do \
	    for corner in slow fast; do \
	      name=$${layout%%=*}_$${mode%%=*}; log=$(ECO_REPORTS)/$${name}_$$corner.log; \
	      STAGE_INPUT=$${layout#*=} STAGE_NAME=$$name CORNERS=$$corner SDC_FILE=$${mode#*=} \
	        REPORTS_DIR=$(ECO_REPORTS) taskset -c $(PIN_CPUS) $(PNR) flow/report_stage.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	      grep -h "^STAGE" $$log >> $(ECO_REPORTS)/timing.txt; \
	    done; \
	  done; \
	done
	for mode in func=$(SDC_FUNC) shift=$(SDC_SHIFT); do \
	  for corner in slow fast; do \
	    log=$(ECO_REPORTS)/paths_$${mode%%=*}_$$corner.log; \
	    ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) ECO_MODE=$${mode%%=*} STAGE_INPUT=$(ECO_ODB) CORNERS=$$corner \
	      SDC_FILE=$${mode#*=} taskset -c $(PIN_CPUS) $(PNR) flow/eco_paths.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -h "^ECO_PATH" $$log >> $(ECO_REPORTS)/timing.txt; \
	    ECO_BEFORE=1 ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_PLAN) ECO_MODE=$${mode%%=*} STAGE_INPUT=$(ECO_START_ODB) \
	      CORNERS=$$corner SDC_FILE=$${mode#*=} taskset -c $(PIN_CPUS) $(PNR) flow/eco_paths.tcl > $${log%.log}_before.log 2>&1 \
	      || { tail -20 $${log%.log}_before.log; exit 1; }; \
	    awk -v mode=$${mode%%=*} -v corner=$$corner \
	      '{ print "ECO_ENDPOINT", $$1, "mode", mode, "corner", corner, $$2, $$3, "slack_ps", $$4, "before_ps", $$5 }' \
	      $(ECO_REPORTS)/endpoints_$${mode%%=*}_$$corner.txt.before >> $(ECO_REPORTS)/endpoints.txt; \
	  done; \
	done
	sort -k 10,10g $(ECO_REPORTS)/endpoints.txt | awk '!seen[$$2 " " $$4 " " $$6 " " $$7]++' >> $(ECO_REPORTS)/timing.txt
	cat $(ECO_REPORTS)/timing.txt

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Base layers: every layer below M1 of the kit's layer table equal between
# the start and the change (XOR per layer), every cell's master, place and
# orientation equal; the metal and via layers that changed are listed.
eco-base-layers: $(ECO_GDS) $(ECO_DEF)
	@test -f $(ECO_START_GDS) -a -f $(ECO_START_DEF) || (echo "FAIL no start GDS or DEF"; exit 1)
	taskset -c $(PIN_CPUS) $(PYTHON_EXE) flow/checks/base_layers.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --threads $(THREADS) --report $(ECO_DIR)/base_layers.rpt \
	  $(ECO_START_GDS) $(ECO_GDS) $(ECO_START_DEF) $(ECO_DEF)

# Equivalence of the change's netlist with the patched RTL, scan held off
# as in the block's own proofs. Only exit 0 passes. The patched RTL is first
# synthesized by the block's script, and the change's netlist is proved
# against that netlist register by register: a fault that shows only deep
# in the solver's schedule is decided there, where the proof from reset
# ends without an answer (run equiv-01). A change that adds a register
# holds it on a spare flip-flop, which pairs with the synthesized register
# by behaviour.
eco_rtl = rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR) && cp -r rtl $(ECO_RTL_DIR)/ \
	  && patch -p1 -d $(ECO_RTL_DIR) < $(ECO_PATCH)
eco_synthesis = mkdir -p $(ECO_SYNTH_DIR) && DESIGN_SOURCES="$(ECO_SOURCES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_SDC=$(SDC_FUNC) taskset -c $(PIN_CPUS) $(SYNTH) $(SYNTH_SCRIPT) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
eco_registers = $(EQUIV_JOB) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --netlist $(ECO_V) --golden-netlist $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v \
	  $(if $(shell grep -s '^\[\[chain\]\]' $(ECO_DESCRIPTION)),--spare-registers) \
	  --work $(ECO_DIR)/equivalence_registers --threads $(THREADS)
eco_equivalence = $(EQUIV_JOB) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --netlist $(ECO_V) --work $(ECO_DIR)/equivalence --threads $(THREADS) \
	  $(addprefix --parameter ,$(DESIGN_PARAMETERS)) $(ECO_SOURCES)

eco-equivalence: $(ECO_V)
	@test -f $(ECO_PATCH) || (echo "FAIL no $(ECO_PATCH)"; exit 1)
	$(eco_rtl)
	$(eco_synthesis)
	$(eco_registers)
	$(eco_equivalence)

# ----------------------------------------------------------------------------
# Scan chains of the change
# ----------------------------------------------------------------------------

# The start's chain file with every spare flip-flop of a [[chain]] entry
# placed ahead of the register it now feeds, then the block's scan shift
# script on the change's netlist and that file. The chain file is not
# made again from the layout, because no stage after the change restitches.
$(ECO_CHAINS): $(ECO_DESCRIPTION) $(ECO_V) flow/scripts/eco_chains.py
	@test -f $(ECO_START_CHAINS) || (echo "FAIL no start chain file $(ECO_START_CHAINS)"; exit 1)
	python3 flow/scripts/eco_chains.py $(if $(ECO_FAULT),--fault $(ECO_FAULT)) --chains $(ECO_START_CHAINS) \
	  --out $@ $(ECO_DESCRIPTION)

eco-scan-shift: $(ECO_CHAINS)
	$(MAKE) --no-print-directory -o $(ECO_V) ECO= FINAL_V=$(ECO_V) SCAN_CHAIN_FILE=$(ECO_CHAINS) \
	  CHECKS_DIR=$(ECO_DIR)/checks scan-shift

# The sign-off command's timing, layout and decks on the change, with its
# frozen check against the start. It needs about 30 GB.
eco-signoff: eco $(SIGNOFF_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO_NAME) -D start=$(ECO_START_DEF) --only $(ECO_SIGNOFF_GROUPS) \
	  -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# The own checks on bad changes
# ----------------------------------------------------------------------------

# Two changes made from the description at run time: one that resizes a
# spare gate, which the base-layer check must fail, and one that ties an
# input of the new logic low, which the equivalence check must fail (exit
# 1, not equivalent). Each is built in a folder of its own, the second
# without its GDS.
eco-check-faults:
	$(eco_given)
	$(MAKE) --no-print-directory eco-layout ECO_FAULT=resize
	@$(MAKE) --no-print-directory eco-base-layers ECO_FAULT=resize > $(BUILD)/eco/$(ECO_NAME)_fault_resize/check.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/eco/$(ECO_NAME)_fault_resize/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^resized " $(BUILD)/eco/$(ECO_NAME)_fault_resize/base_layers.rpt; then \
	    echo "FAULT resize: base-layer check failed as it must"; \
	  else echo "FAULT resize: base-layer check did not fail"; exit 1; fi
	@mkdir -p $(BUILD)/eco/$(ECO_NAME)_fault_function; \
	  $(MAKE) --no-print-directory eco-equivalence ECO_FAULT=function > $(BUILD)/eco/$(ECO_NAME)_fault_function/check.log 2>&1; \
	  tail -3 $(BUILD)/eco/$(ECO_NAME)_fault_function/check.log; \
	  if grep -q "^EQCHECK exit 1:" $(BUILD)/eco/$(ECO_NAME)_fault_function/check.log; then \
	    echo "FAULT function: equivalence check failed as it must"; \
	  else echo "FAULT function: equivalence check did not find the fault"; exit 1; fi
	@if grep -q '^\[\[chain\]\]' $(ECO_DESCRIPTION); then $(MAKE) --no-print-directory eco-scan-faults; \
	  else echo "FAULT order, unlinked: $(ECO_DESCRIPTION) adds no register, so no scan link to break"; fi

# Two scan faults: the change's netlist against a chain file with the spare
# one place late (order), and a layout of the change without its chain links
# against the start's chain file (unlinked). The scan chain check must fail
# both.
ECO_ORDER_DIR    = $(BUILD)/eco/$(ECO_NAME)_fault_order
ECO_UNLINKED_DIR = $(BUILD)/eco/$(ECO_NAME)_fault_unlinked

eco-scan-faults: $(ECO_V)
	@mkdir -p $(ECO_ORDER_DIR)
	@python3 flow/scripts/eco_chains.py --fault order --chains $(ECO_START_CHAINS) \
	  --out $(ECO_ORDER_DIR)/scan_chains.txt $(ECO_DESCRIPTION) > $(ECO_ORDER_DIR)/check.log 2>&1; \
	  python3 flow/checks/scan_chains.py --netlist $(ECO_V) --chains $(ECO_ORDER_DIR)/scan_chains.txt \
	    --expect $(ECO_ORDER_DIR)/scan_expect.txt >> $(ECO_ORDER_DIR)/check.log 2>&1; \
	  status=$$?; grep "^FAIL" $(ECO_ORDER_DIR)/check.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "differ from position" $(ECO_ORDER_DIR)/check.log; then \
	    echo "FAULT order: scan chain check failed as it must"; \
	  else echo "FAULT order: scan chain check did not fail"; exit 1; fi
	$(MAKE) --no-print-directory eco-netlist ECO_FAULT=unlinked
	@python3 flow/checks/scan_chains.py --netlist $(ECO_UNLINKED_DIR)/$(DESIGN_TOP).v --chains $(ECO_START_CHAINS) \
	  --expect $(ECO_UNLINKED_DIR)/scan_expect.txt > $(ECO_UNLINKED_DIR)/check.log 2>&1; \
	  status=$$?; grep "^FAIL" $(ECO_UNLINKED_DIR)/check.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "is clocked but on no chain" $(ECO_UNLINKED_DIR)/check.log; then \
	    echo "FAULT unlinked: scan chain check failed as it must"; \
	  else echo "FAULT unlinked: scan chain check did not fail"; exit 1; fi

.PHONY: eco eco-layout eco-netlist eco-views eco-timing eco-base-layers eco-equivalence eco-scan-shift eco-signoff \
        eco-check-faults eco-scan-faults
