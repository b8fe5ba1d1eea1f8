# ============================================================================
# Makefile  Build of the tamega_alf block
# ============================================================================

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk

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

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test cases-check function ci-flow

.PHONY: model-test cases cases-check bench function ci
