# ============================================================================
# flow.mk  Synthesis and layout of tamega_alf to GDS
# ============================================================================

DESIGN_TOP        ?= tamega_alf
DESIGN_PARAMETERS ?= L=18
DESIGN_SOURCES    ?= $(shell python3 flow/scripts/rtl_files.py)

PLATFORM_DIR      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
THREADS           ?= 8

# The folders follow BUILD alone and are set, not defaulted: they are
# exported to the layout tool, so a grade's make called from another's
# would otherwise take the caller's folders from the environment.
BUILD             ?= build/flow
SYNTH_DIR          = $(or $(SYNTH_BUILD),$(BUILD))/synth
RESULTS_DIR        = $(BUILD)/layout
FINAL_DIR          = $(BUILD)/final
REPORTS_DIR        = $(BUILD)/reports
LOG_DIR            = $(BUILD)/logs

SDC_FUNC          ?= constraints/func.sdc
SDC_SHIFT         ?= constraints/shift.sdc
SDC_COMMON        ?= constraints/tamega_alf.sdc

NETLIST            = $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP DESIGN_PARAMETERS PLATFORM_DIR THREADS SYNTH_DIR RESULTS_DIR REPORTS_DIR FINAL_DIR
export NETLIST PNR_HOOK PNR_REPORT_HOOK
export FLOW_DIR  = flow
export SDC_FILE  = $(SDC_FUNC)

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Floorplan: utilization of the scan netlist and macros and the frozen core
# width and height in um (flow/grade.mk), core inset
export CORE_UTILIZATION CORE_SIZE
export CORE_MARGIN      ?= 1.08

# Macros: soft halo, narrowest useful gap to the core edge, row keep-out
export MACRO_HALO       ?= 2.0
export MACRO_EDGE_GAP   ?= 10.0
export MACRO_ROW_HALO   ?= 1.0

# Pins: the order file, with the spans of the outline where a
# configuration gives its own (PIN_SPANS, flow/grade.mk)
export PIN_ORDER         = $(if $(PIN_SPANS),$(BUILD)/pin_order.txt,flow/pin_order.txt)

$(BUILD)/pin_order.txt: flow/pin_order.txt flow/scripts/pin_spans.py flow/grade.mk
	@mkdir -p $(BUILD)
	python3 flow/scripts/pin_spans.py --spans "$(PIN_SPANS)" flow/pin_order.txt > $@

# Macros: west and east ends of the window, where the line buffers stand,
# as shares of the core width (flow/grade.mk)
export WINDOW_SPAN

# Spare-cell clusters: grid pitch in um (specification, engineering changes)
export SPARE_PITCH_X    ?= 18.0
export SPARE_PITCH_Y    ?= 16.0

# Global placement
export PLACE_DENSITY    ?= 0.60
export CELL_PAD         ?= 0

# Timing repair; registers on paths under REGISTER_VT_SLACK ps go to LVT
# before it (empty: none)
export SETUP_MARGIN     ?= 0
export REGISTER_VT_SLACK ?=

# Clock tree at the slow corner: leaf size in clock pins and span in um,
# skew bound and slew aim in ps. The tree builder's bound holds a reserve of
# about 45 ps for legalizing and routing on top of the tree's own skew, so
# a bound of 30 ps can never be met, and the builder then spends buffers on
# its own balancing (run tree-01). 0 asks for a balanced tree with no skew
# on purpose.
export CTS_CLUSTER_SIZE     ?= 32
export CTS_CLUSTER_DIAMETER ?= 50
export CTS_MAX_SKEW         ?= 0
export CTS_MAX_SLEW         ?= 45
# Window of each SRAM's clock around its own registers' mean, in ps, on
# estimated wires; the routed layout must keep it within 10 ps.
export CTS_MACRO_WINDOW     ?= 7

# Repair behind the tree, in ps. The hold margin covers the loss of hold
# slack from the global-route estimate to the extracted layout and on to
# the sign-off timing (specification, timing budgets).
export CTS_SETUP_MARGIN ?= 10
export HOLD_MARGIN      ?= 8

# Routing
export ROUTE_LAYERS     ?= M2-M7

# Checks
UTIL_TOLERANCE          ?= 1.5
PLACED_UTIL_TOLERANCE   ?= 4.0
CI_STAGE                ?= 3_1_global_place
PLACED_STAGE            ?= 3_5_repair_timing
ROUTED_STAGE            ?= 5_4_fill
PICTURE                 ?= $(REPORTS_DIR)/placed.png
SIGNOFF_CONFIG          ?= signoff/tamega_alf.toml
LEAKAGE_CONFIG          ?= signoff/tamega_alf_leakage.toml
PYTHON_EXE              ?= python3
PICTURE_METAL           ?= 0
SIGNOFF_ARGS            ?=
LEAKAGE_RECOVERY        ?= 1
LEAKAGE_OUT             ?= build/signoff/leakage

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(DESIGN_SOURCES) $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR) $(REPORTS_DIR)
	DESIGN_SOURCES="$(DESIGN_SOURCES)" SYNTH_SDC=$(SDC_FUNC) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-046\|FLOW-042" $(LOG_DIR)/1_synth.log || true
	python3 flow/scripts/cells_by_unit.py --platform $(PLATFORM_DIR) $(NETLIST) \
	  | tee $(REPORTS_DIR)/synth_cells_by_unit.rpt

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage NAME SCRIPT INPUTS SETTINGS: each stage reads the checkpoint of the
# one before and writes its own .odb and .def, on at most THREADS cores.
PIN_CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))

define stage
$(RESULTS_DIR)/$(1).odb: flow/$(2).tcl flow/load.tcl $(SDC_FUNC) $(SDC_COMMON) $(3)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(if $(filter %.odb,$(3)),STAGE_INPUT=$(filter %.odb,$(3))) $(4) \
	  taskset -c $(PIN_CPUS) $(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_2_macros,macro_place,$(RESULTS_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,tapcell,$(RESULTS_DIR)/2_2_macros.odb))
$(eval $(call stage,2_4_pdn,pdn,$(RESULTS_DIR)/2_3_taps.odb))
$(eval $(call stage,2_5_pins,pin_place,$(RESULTS_DIR)/2_4_pdn.odb $(PIN_ORDER)))
$(eval $(call stage,2_6_scan,scan_swap,$(RESULTS_DIR)/2_5_pins.odb))
$(eval $(call stage,3_1_global_place,global_place,$(RESULTS_DIR)/2_6_scan.odb flow/spares.tcl))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(RESULTS_DIR)/3_1_global_place.odb flow/scan_units.tcl))
$(eval $(call stage,3_3_repair_design,repair_design,$(RESULTS_DIR)/3_2_scan_stitch.odb))
$(eval $(call stage,3_4_detail_place,detail_place,$(RESULTS_DIR)/3_3_repair_design.odb))
$(eval $(call stage,3_5_repair_timing,repair_timing,$(RESULTS_DIR)/3_4_detail_place.odb))
$(eval $(call stage,4_1_cts,cts,$(RESULTS_DIR)/3_5_repair_timing.odb))
$(eval $(call stage,4_2_scan_order,scan_order,$(RESULTS_DIR)/4_1_cts.odb flow/scan_units.tcl))
$(eval $(call stage,4_3_cts_repair,cts_repair,$(RESULTS_DIR)/4_2_scan_order.odb,CORNERS="slow fast"))
$(eval $(call stage,5_1_global_route,global_route,$(RESULTS_DIR)/4_3_cts_repair.odb flow/hold_ends.tcl,CORNERS="slow fast"))
$(eval $(call stage,5_2_detail_route,detail_route,$(RESULTS_DIR)/5_1_global_route.odb))
ifeq ($(LEAKAGE_RECOVERY),0)
# The routed database unswapped, for the leakage before recovery
$(RESULTS_DIR)/5_3_leakage.odb: $(RESULTS_DIR)/5_2_detail_route.odb
	cp $< $@
	cp $(<:.odb=.def) $(@:.odb=.def)
else
$(eval $(call stage,5_3_leakage,leakage,$(RESULTS_DIR)/5_2_detail_route.odb $(SDC_SHIFT),CORNERS="slow fast" SHIFT_SDC=$(SDC_SHIFT)))
endif
$(eval $(call stage,5_4_fill,fill,$(RESULTS_DIR)/5_3_leakage.odb))

# The scan chain order is written by the stitch and again, along the leaves
# of the clock tree, by the restitch behind it.
$(REPORTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/4_2_scan_order.odb
	@test -f $@

# Reports, the design checks in both modes and the netlist of any stage
$(REPORTS_DIR)/%.checked: $(RESULTS_DIR)/%.odb flow/check_design.tcl flow/report_place.tcl
	STAGE_INPUT=$< STAGE_NAME=$* $(PNR) flow/report_place.tcl > $(LOG_DIR)/$*_report.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/$*_report.log; exit 1)
	grep -h "^PLACED" $(LOG_DIR)/$*_report.log
	STAGE_INPUT=$< $(PNR) flow/check_design.tcl > $(LOG_DIR)/$*_check.log 2>&1 \
	  || (grep "CHECK\|Error" $(LOG_DIR)/$*_check.log; exit 1)
	grep -h "^CHECK" $(LOG_DIR)/$*_check.log
	STAGE_INPUT=$< SDC_FILE=$(SDC_SHIFT) $(PNR) flow/check_design.tcl > $(LOG_DIR)/$*_check_shift.log 2>&1 \
	  || (grep "CHECK\|Error" $(LOG_DIR)/$*_check_shift.log; exit 1)
	grep -h "^CHECK" $(LOG_DIR)/$*_check_shift.log
	touch $@

# A stage writes its DEF beside its database.
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	@test -f $@

floorplan: $(RESULTS_DIR)/2_6_scan.odb
place: $(REPORTS_DIR)/$(PLACED_STAGE).checked

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

# Timing at both corners and the clock trees of a stage behind the tree
$(REPORTS_DIR)/%.timed: $(RESULTS_DIR)/%.odb flow/report_stage.tcl flow/clock_report.tcl flow/hold_ends.tcl
	for corner in slow fast; do \
	  STAGE_INPUT=$< STAGE_NAME=$* CORNERS=$$corner \
	    taskset -c $(PIN_CPUS) $(PNR) flow/report_stage.tcl > $(LOG_DIR)/$*_report_$$corner.log 2>&1 \
	    || (tail -30 $(LOG_DIR)/$*_report_$$corner.log; exit 1) || exit 1; \
	  grep -h "^STAGE\|^CLOCK" $(LOG_DIR)/$*_report_$$corner.log; \
	done
	touch $@

# Final database, DEF and netlist, written before any extraction
FINAL_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_V   ?= $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_GDS ?= $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FINAL_ODB): $(RESULTS_DIR)/$(ROUTED_STAGE).odb flow/final.tcl flow/load.tcl
	@mkdir -p $(FINAL_DIR) $(LOG_DIR)
	STAGE_INPUT=$< taskset -c $(PIN_CPUS) $(PNR) flow/final.tcl > $(LOG_DIR)/6_1_final.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/6_1_final.log; exit 1)

$(FINAL_DEF) $(FINAL_V): $(FINAL_ODB)
	@test -f $@

# GDS from the final DEF and the cells' layouts, merged by KLayout
$(FINAL_GDS): $(FINAL_DEF) flow/scripts/gds_merge.py
	taskset -c $(PIN_CPUS) $(PYTHON_EXE) flow/scripts/gds_merge.py --platform $(PLATFORM_DIR) \
	  --def $(FINAL_DEF) --work $(FINAL_DIR) --gds $@ > $(LOG_DIR)/6_2_gds.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/6_2_gds.log; exit 1)
	tail -3 $(LOG_DIR)/6_2_gds.log

cts: $(REPORTS_DIR)/4_3_cts_repair.timed
route: $(REPORTS_DIR)/$(ROUTED_STAGE).timed
final: $(FINAL_V) $(FINAL_GDS)
gds: $(FINAL_GDS)

# A routed layout picture: make routed-picture PICTURE=runs/NAME.png
routed-picture: $(FINAL_DEF)
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PICTURE) PICTURE_METAL=1 \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	@echo "wrote $(PICTURE) from $(FINAL_DEF)"

# Near and failing endpoints by path class and unit, setup at SS and hold
# at FF: make path-classes [PATH_STAGE=3_4_detail_place] [PATH_SDC=...]
# [PATH_SLACK_MAX=ps]. Stages before the tree are timed on ideal clocks.
PATH_STAGE     ?= $(ROUTED_STAGE)
PATH_SDC       ?= $(SDC_FUNC)
PATH_SLACK_MAX ?= 50

path-classes: $(RESULTS_DIR)/$(PATH_STAGE).odb
	for corner in slow fast; do \
	  STAGE_INPUT=$< SDC_FILE=$(PATH_SDC) CORNERS=$$corner PATH_SLACK_MAX=$(PATH_SLACK_MAX) \
	    CLOCK_TREE=$(if $(filter 2_% 3_%,$(PATH_STAGE)),0,1) \
	    PATH_CLASSES_OUT=$(REPORTS_DIR)/$(PATH_STAGE)_paths_$$corner.txt \
	    taskset -c $(PIN_CPUS) $(PNR) flow/path_classes.tcl > $(LOG_DIR)/$(PATH_STAGE)_paths_$$corner.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(PATH_STAGE)_paths_$$corner.log; exit 1; }; \
	done
	python3 flow/scripts/path_classes.py $(REPORTS_DIR)/$(PATH_STAGE)_paths_slow.txt
	python3 flow/scripts/path_classes.py --check hold --by class $(REPORTS_DIR)/$(PATH_STAGE)_paths_fast.txt

# Power of the last sign-off run of the grade by SRAM, unit and cell kind,
# with each SRAM's enable duty: make power-breakdown [POWER_RUN=build/signoff/NAME].
POWER_RUN ?= build/signoff/$(VIEW_NAME)

power-breakdown:
	python3 flow/scripts/power_breakdown.py $(POWER_RUN)

# The leakage stage's extraction guard, measured on the final layout against
# the parasitics of the last sign-off run of the grade, setup and hold at SS
# and FF:
# make extraction-guard [GUARD_SIGNOFF=build/signoff/NAME].
GUARD_SIGNOFF   ?= build/signoff/$(VIEW_NAME)
GUARD_PS        ?= 7.0
GUARD_HOLD_PS   ?= 12.0
GUARD_WINDOW_PS ?= 100

extraction-guard: $(RESULTS_DIR)/$(ROUTED_STAGE).odb
	@failed=""; \
	for corner in slow fast; do \
	  tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  log=$(LOG_DIR)/extraction_guard_$$corner.log; \
	  if [ ! -f $(GUARD_SIGNOFF)/parasitics/$$tag.spef ]; then \
	    echo "GUARD FAIL no $(GUARD_SIGNOFF)/parasitics/$$tag.spef"; failed="$$failed $$tag"; continue; \
	  fi; \
	  STAGE_INPUT=$< CORNERS=$$corner SIGNOFF_SPEF=$(GUARD_SIGNOFF)/parasitics/$$tag.spef \
	    GUARD_PS=$(GUARD_PS) GUARD_HOLD_PS=$(GUARD_HOLD_PS) GUARD_WINDOW_PS=$(GUARD_WINDOW_PS) \
	    taskset -c $(PIN_CPUS) $(PNR) flow/extraction_guard.tcl > $$log 2>&1 || failed="$$failed $$tag"; \
	  grep "^GUARD" $$log || { tail -20 $$log; failed="$$failed $$tag"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "EXTRACTION GUARD FAIL:$$failed"; exit 1; fi; \
	echo "EXTRACTION GUARD PASS"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run needs up to 36 GB, so only one runs on the machine at a
# time. The configuration of the threshold swaps then shows that they moved
# no cell and changed no wire of the routed database. signoff-grade judges
# the grade that GRADE names: the command, then the own scripts.
signoff-command: $(FINAL_V) $(FINAL_GDS) views $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  status=$$?; \
	  signoff run $(LEAKAGE_CONFIG) --only frozen --out $(LEAKAGE_OUT) || status=1; exit $$status

signoff-grade: signoff-command
	$(MAKE) -k signoff-scripts

# Every configuration's layout and views. The lanes run side by side, each
# on its own cores, and the configurations of a lane one after the other.
layouts:
	@mkdir -p build
	@pids=""; for lane in $(LAYOUT_LANES); do \
	  ( status=0; for grade in $$(echo $$lane | tr , " "); do \
	      case " $(GRADES) " in *" $$grade "*) ;; *) continue;; esac; \
	      $(MAKE) --no-print-directory GRADE=$$grade final views > build/layout_$$grade.log 2>&1 || status=1; \
	    done; exit $$status ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "== layout $$grade"; tail -5 build/layout_$$grade.log; done; exit $$status

# Every configuration: the layouts and views are built in their lanes. The
# sign-off command then runs on one configuration at a time, while the own
# scripts run beside it, one configuration after the other (they take a few
# GB). Every configuration is judged, whatever an earlier one gave; the
# logs are build/signoff_commands.log and build/signoff_scripts.log, and
# the summary names each with what failed in it.
signoff: layouts
	@rm -f build/signoff_result_*.txt
	@( status=0; for grade in $(GRADES); do \
	    echo "== sign-off command, $$grade"; \
	    $(MAKE) --no-print-directory GRADE=$$grade signoff-command > build/signoff_command_$$grade.log 2>&1; \
	    result=$$?; cat build/signoff_command_$$grade.log; \
	    verdict=$$(grep -o "^SIGNOFF [A-Z]*" build/signoff_command_$$grade.log | head -1 | cut -d" " -f2); \
	    if [ $$result -eq 0 ] && [ "$$verdict" = PASS ]; then echo passed; \
	    else echo "failed (verdict $${verdict:-missing}, exit $$result)"; status=1; fi \
	      > build/signoff_result_$${grade}_command.txt; \
	  done; exit $$status ) > build/signoff_commands.log 2>&1 & commands=$$!; \
	( status=0; for grade in $(GRADES); do \
	    echo "== own scripts, $$grade"; \
	    $(MAKE) --no-print-directory -k GRADE=$$grade signoff-scripts > build/signoff_scripts_$$grade.log 2>&1; \
	    result=$$?; cat build/signoff_scripts_$$grade.log; \
	    if [ $$result -eq 0 ] && grep -q "^SIGNOFF SCRIPTS PASS" build/signoff_scripts_$$grade.log; then echo passed; \
	    else echo "failed ($$(sed -n "s/^SIGNOFF SCRIPTS FAIL: *//p" build/signoff_scripts_$$grade.log | tr -s " " ", "))"; status=1; fi \
	      > build/signoff_result_$${grade}_scripts.txt; \
	  done; exit $$status ) > build/signoff_scripts.log 2>&1 & scripts=$$!; \
	wait $$commands; wait $$scripts; \
	grep -v "^ *note:" build/signoff_commands.log | grep -E "^(== |PASS|FAIL|N/A|SIGNOFF|ERROR)"; \
	grep -E "^(== |[A-Z -]*PASS|[A-Z -]*FAIL|CLOCK|EQCHECK)" build/signoff_scripts.log; \
	echo "== summary"; failed=""; \
	for grade in $(GRADES); do \
	  command=$$(cat build/signoff_result_$${grade}_command.txt 2>/dev/null || echo "failed (no result)"); \
	  own=$$(cat build/signoff_result_$${grade}_scripts.txt 2>/dev/null || echo "failed (no result)"); \
	  echo "$$grade: sign-off command $$command; own scripts $$own"; \
	  case "$$command $$own" in *failed*) failed="$$failed $$grade";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off, failing:$$failed"; exit 1; fi; \
	echo "make signoff: every configuration signed off ($(GRADES))"

# Leakage before recovery: the same layout built without the threshold
# swaps into $(BUILD)_before, timed and powered by the sign-off command, so
# that both leakage figures come from the command on the same workload.
leakage-before: $(SIGNOFF_DESIGN)
	$(MAKE) BUILD=$(BUILD)_before LEAKAGE_RECOVERY=0 final gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(notdir $(BUILD))_before --only power,slack \
	  -j $(SIGNOFF_JOBS) --out $(LEAKAGE_OUT)_before

# ----------------------------------------------------------------------------
# Checks of the floorplan and placement
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(RESULTS_DIR)/$(PLACED_STAGE).def

check-floorplan: $(CHECK_DEF)
	python3 flow/scripts/check_floorplan.py --platform $(PLATFORM_DIR) --pin-order $(PIN_ORDER) \
	  --flow-dir flow --core-margin $(CORE_MARGIN) --utilization $(CORE_UTILIZATION) \
	  --tolerance $(PLACED_UTIL_TOLERANCE) --halo $(MACRO_HALO) $(CHECK_DEF)

vt-mix: $(CHECK_DEF)
	python3 flow/scripts/vt_mix.py $(CHECK_DEF)

utilization: $(RESULTS_DIR)/2_6_scan.def
	python3 flow/scripts/utilization.py --platform $(PLATFORM_DIR) --target $(CORE_UTILIZATION) \
	  --tolerance $(UTIL_TOLERANCE) --core-margin $(CORE_MARGIN) $(RESULTS_DIR)/2_6_scan.def

picture: $(CHECK_DEF)
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHECK_DEF) PICTURE_PNG=$(PICTURE) PICTURE_METAL=$(PICTURE_METAL) \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	@echo "wrote $(PICTURE) from $(CHECK_DEF)"

# A row of runs/runs.csv for the placed stage: make record RUN=name NETLIST_NOTE=text
RUN          ?=
NETLIST_NOTE ?= rtl

record: $(REPORTS_DIR)/$(PLACED_STAGE).checked
	@test -n "$(RUN)" || (echo "record: give RUN=name"; exit 1)
	python3 flow/scripts/utilization.py --platform $(PLATFORM_DIR) --target $(CORE_UTILIZATION) \
	  --core-margin $(CORE_MARGIN) $(RESULTS_DIR)/$(PLACED_STAGE).def > $(REPORTS_DIR)/$(PLACED_STAGE)_utilization.rpt
	python3 flow/scripts/record_run.py --run $(RUN) --netlist "$(NETLIST_NOTE)" --stage $(PLACED_STAGE) \
	  --reports $(REPORTS_DIR) --logs $(LOG_DIR) --utilization $(REPORTS_DIR)/$(PLACED_STAGE)_utilization.rpt \
	  --table runs/runs.csv
	$(MAKE) picture PICTURE=$(CURDIR)/runs/$(RUN).png

# ----------------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------------

EQUIV_STAGE ?= $(PLACED_STAGE)

equivalence: $(REPORTS_DIR)/$(EQUIV_STAGE).checked
	$(EQUIV_JOB) --top $(DESIGN_TOP) --platform $(PLATFORM_DIR) \
	  --netlist $(RESULTS_DIR)/$(EQUIV_STAGE).v --stages $(SYNTH_DIR)/stages \
	  --work $(BUILD)/equivalence --threads $(THREADS) \
	  $(addprefix --parameter ,$(DESIGN_PARAMETERS)) $(DESIGN_SOURCES)

early: $(CHECK_DEF) $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DEF)

# ----------------------------------------------------------------------------
# Continuous integration through global placement
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) $(REPORTS_DIR)/$(CI_STAGE).checked
	$(MAKE) utilization
	$(MAKE) check-floorplan vt-mix CHECK_DEF=$(RESULTS_DIR)/$(CI_STAGE).def
	$(MAKE) spares SPARE_DEF=$(RESULTS_DIR)/$(CI_STAGE).def
	$(MAKE) equivalence EQUIV_STAGE=$(CI_STAGE)
	$(MAKE) early CHECK_DEF=$(RESULTS_DIR)/$(CI_STAGE).def

.PHONY: synth floorplan place cts route final gds routed-picture path-classes extraction-guard power-breakdown signoff signoff-command signoff-grade layouts leakage-before check-floorplan vt-mix utilization picture record equivalence early ci-flow
