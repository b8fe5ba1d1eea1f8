# ============================================================================
# views.mk  Hand-off views of the routed block and their check
# ============================================================================

VIEWS_DIR         ?= build/views
VIEWS_LOG_DIR     ?= build/views_logs
VIEW_CORNERS      ?= SS TT FF
VIEW_MODES        ?= func shift
OPENROAD_VIEWS    ?= openroad -no_init -exit -threads $(THREADS)
VIEW_NAME         ?= $(DESIGN_TOP)

VIEW_LEF           = $(VIEWS_DIR)/$(VIEW_NAME).lef
VIEW_SPEFS         = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).spef)
VIEW_LIBS          = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib)
VIEW_SDCS          = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(mode)_$(corner).sdc))
VIEW_COPIES        = $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/pin_order.txt

# The LEF and the timing models are also kept in the repository.
COMMITTED_VIEWS_DIR ?= views

# Liberty against flat timing: models to judge, and how far in ps an arc
# may lie below flat timing (optimism) and above it (pessimism), from the
# specification's hand-off views section
LIBERTY_DIR       ?= $(VIEWS_DIR)
LIBERTY_OPTIMISM  ?= 0.5
LIBERTY_PESSIMISM ?= 5.0

VIEW_ENV = VIEW_NAME=$(VIEW_NAME) VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(FINAL_ODB) SDC_FUNC=$(SDC_FUNC)

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

$(VIEW_LEF) $(VIEW_SPEFS) &: $(FINAL_ODB) flow/views.tcl flow/views_load.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	$(VIEW_ENV) taskset -c $(PIN_CPUS) $(PNR) flow/views.tcl > $(VIEWS_LOG_DIR)/views.log 2>&1 \
	  || (tail -30 $(VIEWS_LOG_DIR)/views.log; exit 1)
	grep -h "^VIEW" $(VIEWS_LOG_DIR)/views.log

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEW_NAME)_%.lib: $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(FINAL_ODB) $(SDC_FUNC) $(SDC_COMMON) \
    flow/views_liberty.tcl flow/views_load.tcl
	$(VIEW_ENV) VIEW_CORNER=$* taskset -c $(PIN_CPUS) $(PNR) flow/views_liberty.tcl \
	  > $(VIEWS_LOG_DIR)/liberty_$*.log 2>&1 || (tail -30 $(VIEWS_LOG_DIR)/liberty_$*.log; exit 1)
	grep -h "^VIEW" $(VIEWS_LOG_DIR)/liberty_$*.log

# ----------------------------------------------------------------------------
# Constraints by mode and corner, each read back alone on the final DEF
# ----------------------------------------------------------------------------

# view_sdc MODE,SDC
define view_sdc
$(VIEWS_DIR)/$(VIEW_NAME)_$(1)_%.sdc: $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(FINAL_ODB) $(FINAL_DEF) $(2) $(SDC_COMMON) \
    flow/views_sdc.tcl flow/views_load.tcl flow/views_check_sdc.tcl
	$(VIEW_ENV) VIEW_CORNER=$$* VIEW_MODE=$(1) VIEW_SDC=$(2) taskset -c $(PIN_CPUS) $(PNR) flow/views_sdc.tcl \
	  > $(VIEWS_LOG_DIR)/sdc_$(1)_$$*.log 2>&1 || (tail -30 $(VIEWS_LOG_DIR)/sdc_$(1)_$$*.log; rm -f $$@; exit 1)
	grep -h "^VIEW" $(VIEWS_LOG_DIR)/sdc_$(1)_$$*.log
	VIEW_CORNER=$$* VIEW_SDC=$$@ VIEW_SPEF=$$< FINAL_DEF=$(FINAL_DEF) \
	  taskset -c $(PIN_CPUS) $(OPENROAD_VIEWS) flow/views_check_sdc.tcl \
	  > $(VIEWS_LOG_DIR)/sdc_$(1)_$$*_read.log 2>&1 \
	  || (tail -30 $(VIEWS_LOG_DIR)/sdc_$(1)_$$*_read.log; rm -f $$@; exit 1)
	grep -h "^VIEW SDC READ" $(VIEWS_LOG_DIR)/sdc_$(1)_$$*_read.log || (rm -f $$@; exit 1)
endef

$(eval $(call view_sdc,func,$(SDC_FUNC)))
$(eval $(call view_sdc,shift,$(SDC_SHIFT)))

# ----------------------------------------------------------------------------
# GDS, netlist and pin order
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).v: $(FINAL_V)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pin_order.txt: $(PIN_ORDER)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_COPIES)

# The committed LEF and models, renewed from the built ones. A grade keeps
# the block's abstract, which its own must equal, and models of its own;
# the derivative has an abstract of its own too.
VIEW_OWN_ABSTRACT ?=

views-update: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
ifneq ($(filter $(DESIGN_TOP),$(VIEW_NAME))$(VIEW_OWN_ABSTRACT),)
	cp $^ $(COMMITTED_VIEWS_DIR)/
else
	cmp $(VIEW_LEF) $(COMMITTED_VIEWS_DIR)/$(DESIGN_TOP).lef
	cp $(VIEW_LIBS) $(COMMITTED_VIEWS_DIR)/
endif

# ----------------------------------------------------------------------------
# Liberty against flat timing
# ----------------------------------------------------------------------------

# Every corner is judged, whatever an earlier one gave, and the target fails
# if any failed.
liberty-ports: $(VIEW_SPEFS) $(if $(filter $(VIEWS_DIR),$(LIBERTY_DIR)),$(VIEW_LIBS))
	@mkdir -p $(VIEWS_LOG_DIR)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_LOG_DIR)/liberty_ports_$$corner.log; \
	  LAYOUT_ODB=$(FINAL_ODB) LAYOUT_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$$corner.spef CHECK_CORNER=$$corner \
	    CHECK_LIBERTY=$(LIBERTY_DIR)/$(VIEW_NAME)_$$corner.lib CHECK_SDC=$(SDC_FUNC) CHECK_THREADS=$(THREADS) \
	    taskset -c $(PIN_CPUS) $(PNR) flow/checks/liberty_ports.tcl > $$log 2>&1 \
	    || { tail -20 $$log; failed="$$failed $$corner"; continue; }; \
	  python3 flow/checks/liberty_ports.py --corner $$corner --liberty $(LIBERTY_DIR)/$(VIEW_NAME)_$$corner.lib \
	    --flat $$log --optimism $(LIBERTY_OPTIMISM) --pessimism $(LIBERTY_PESSIMISM) --report $(VIEWS_LOG_DIR)/liberty_ports_$$corner.rpt \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "LIBERTY PORTS FAIL:$$failed"; exit 1; fi; \
	echo "LIBERTY PORTS PASS"

.PHONY: views views-update liberty-ports
