# ============================================================================
# grade.mk  Speed grades of the block
# ============================================================================

# GRADE selects the core clock of the build: 1125 for the 1.125 GHz block
# (889 ps), 1200 for the 1.2 GHz grade (833 ps). Both build the same RTL
# into the same outline; the grade builds into build/1200/ and signs off
# under its own configuration, so the block's build and figures stay as
# they are. Every setting that differs by grade stands here, with its
# reason (specification, speed grade 1.2 GHz).

GRADES ?= 1125 1200
GRADE  ?= 1125

ifeq ($(GRADE),1200)

# Folders and names
BUILD               = build/1200/flow
CHECKS_DIR          = build/1200/checks
VIEWS_DIR           = build/1200/views
VIEWS_LOG_DIR       = build/1200/views_logs
VIEW_NAME           = tamega_alf_1200
LEAKAGE_OUT         = build/signoff/tamega_alf_1200_leakage
SIGNOFF_CONFIG      = signoff/tamega_alf_1200.toml
LEAKAGE_CONFIG      = signoff/tamega_alf_1200_leakage.toml

# The core clock at 833 ps; port budgets, uncertainties and derates are
# the shared constraints' and stay the same in absolute time.
SDC_FUNC            = constraints/func_1200.sdc
CLK_PERIOD_PS       = 833

# The design description for sign-off: the block's, with the grade's clock
SIGNOFF_DESIGN      = build/1200/design.json

$(SIGNOFF_DESIGN): design.json flow/scripts/grade_design.py flow/grade.mk
	python3 flow/scripts/grade_design.py --period-ns 0.833 --sdc $(SDC_FUNC) --out $@ design.json

# Threshold plan: the scan flip-flops that start or end a path within 60 ps
# of the period on the placed netlist go to LVT before setup repair. Every
# endpoint that ended under 30 ps after routing in the first layout of the
# grade lay within 60 ps at placement; the block needs none (grade-01).
REGISTER_VT_SLACK   = 60

# Cores: a grade's layout runs beside the block's, which takes cores 0 to 7,
# on the cores from 8 up (8 to 14 on 15 cores), with the same thread count,
# so that each repeats exactly. Below 10 cores both share the machine.
PIN_CPUS            = $(shell n=$$(nproc); if [ $$n -ge 10 ]; then echo 8-$$((n - 1)); else echo 0-$$((n - 1)); fi)

else ifeq ($(GRADE),1125)

CLK_PERIOD_PS       = 889
SIGNOFF_DESIGN      =
# Set here, not defaulted, as the layout tool reads it from the environment
REGISTER_VT_SLACK   =

else
$(error GRADE is 1125 for the 1.125 GHz block or 1200 for the 1.2 GHz grade, not '$(GRADE)')
endif
