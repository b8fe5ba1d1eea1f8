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

ci: model-test cases-check function ci-flows

.PHONY: model-test cases cases-check bench function ci-flows ci
