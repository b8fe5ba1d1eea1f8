# ============================================================================
# Makefile  Build of the tamega_alf block
# ============================================================================

.DEFAULT_GOAL := place

include flow/grade.mk
include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk

SIGNOFF_JOBS ?= 8

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	python3 -m unittest model.test_model

cases:
	python3 -m model.gen_cases

cases-check:
	python3 -m model.tamega_model tests/cases/*/

# ----------------------------------------------------------------------------
# Testbench and mutants by the sign-off command
# ----------------------------------------------------------------------------

bench: $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function: $(SIGNOFF_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Testbench runs outside the sign-off bench
# ----------------------------------------------------------------------------

# The sign-off bench holds its twelve runs, so these runs build the same
# testbench with Verilator here, the files in the order of design.json.
BENCH_RTL     = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_TB      = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_PERIOD  = $(shell python3 -c 'import json; print("+period_ns=%s" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_BUILD   = verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique --top-module tamega_alf_tb -o bench
BENCH_LANES27 = build/bench_lanes27

# bench_build FOLDER,RTL: the testbench around the given RTL files
define bench_build
	@test -n "$(2)" -a -n "$(BENCH_TB)" || { echo "FAIL no RTL or bench files read from design.json"; exit 1; }
	@mkdir -p $(1)
	@echo "building $(1)/obj/bench"; start=$$(date +%s); \
	  $(BENCH_BUILD) --Mdir $(1)/obj $(2) $(BENCH_TB) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
	  echo "built $(1)/obj/bench in $$(( $$(date +%s) - start )) s"
endef

# bench_run FOLDER,PLUSARGS,LOG: a run passes on exit status 0 with BENCH PASS
# as the last line before Verilator's own report (lines from "- "), and no
# BENCH FAIL, error or failed assertion anywhere in the log
define bench_run
	@start=$$(date +%s%N); \
	  $(1)/obj/bench $(2) $(BENCH_PERIOD) > $(3) 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(3) | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  grep '^FIGURE\|^BENCH\|Assertion failed\|%Error' $(3) | head -20; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $(3); then \
	    echo "FAIL $(2) in $$milliseconds ms, exit status $$status, last line: $${last:-none} ($(3))"; exit 1; \
	  fi; \
	  echo "PASS $(2) in $$milliseconds ms ($(3))"
endef

build/bench_extra/obj/bench: design.json $(BENCH_RTL) $(BENCH_TB)
	$(call bench_build,build/bench_extra,$(BENCH_RTL))

# The testbench may not override L, so the L = 27 build takes a copy of the
# top level with the default of its parameter changed
$(BENCH_LANES27)/tamega_alf.sv: rtl/tamega_alf.sv
	@mkdir -p $(BENCH_LANES27)
	sed 's/\(parameter  *int  *L  *=  *\)18\b/\127/' rtl/tamega_alf.sv > $@.new
	@grep -q 'parameter  *int  *L  *=  *27\b' $@.new && ! cmp -s rtl/tamega_alf.sv $@.new \
	  || { echo "FAIL rtl/tamega_alf.sv has no default L = 18 to change"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(BENCH_LANES27)/obj/bench: design.json $(BENCH_RTL) $(BENCH_TB) $(BENCH_LANES27)/tamega_alf.sv
	$(call bench_build,$(BENCH_LANES27),$(patsubst rtl/tamega_alf.sv,$(BENCH_LANES27)/tamega_alf.sv,$(BENCH_RTL)))

bench-status-reset: build/bench_extra/obj/bench
	$(call bench_run,build/bench_extra,+test=status_reset,build/bench_extra/status_reset.log)

bench-lanes27: $(BENCH_LANES27)/obj/bench
	$(call bench_run,$(BENCH_LANES27),+test=workload +lanes=27,$(BENCH_LANES27)/workload.log)

# Both runs are made even where the first fails
bench-extra:
	@status=0; \
	  $(MAKE) --no-print-directory bench-status-reset || status=1; \
	  $(MAKE) --no-print-directory bench-lanes27 || status=1; \
	  exit $$status

.PHONY: bench-status-reset bench-lanes27 bench-extra

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow through global placement with its checks runs for every
# configuration, each in a lane of its own, and every configuration is
# judged. The derivative lays out the block's netlist, so that netlist is
# synthesized first and the three flows then run side by side.
CI_LANES ?= 1125 1200 compact

ci-flows:
	@mkdir -p build
	@case " $(GRADES) " in *" compact "*) $(MAKE) --no-print-directory GRADE=1125 synth > build/ci_synth_1125.log 2>&1 \
	  || { tail -20 build/ci_synth_1125.log; exit 1; };; esac
	@pids=""; for lane in $(CI_LANES); do \
	  ( status=0; for grade in $$(echo $$lane | tr , " "); do \
	      case " $(GRADES) " in *" $$grade "*) ;; *) continue;; esac; \
	      $(MAKE) --no-print-directory GRADE=$$grade ci-flow > build/ci_flow_$$grade.log 2>&1 || status=1; \
	    done; exit $$status ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "== flow of $$grade"; cat build/ci_flow_$$grade.log; done; exit $$status

ci: model-test cases-check function ci-flows bench-extra

.PHONY: model-test cases cases-check bench function ci-flows ci
