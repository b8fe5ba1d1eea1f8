# ============================================================================
# grade.mk  Speed grades of the block
# ============================================================================

# GRADE selects the configuration of the build: 1125 for the 1.125 GHz
# block (889 ps), 1200 for the 1.2 GHz grade (833 ps) in the same outline,
# and compact for the derivative of the 1.125 GHz block in the smaller
# outline. All three build the same RTL. The grade and the derivative build
# into build/1200/ and build/compact/ and sign off under their own
# configurations, so the block's build and figures stay as they are. Every
# setting that differs by configuration stands here, with its reason
# (specification, speed grade 1.2 GHz and compact derivative).

GRADES ?= 1125 1200 compact
GRADE  ?= 1125

# Layouts that share cores run one after the other in a lane; the lanes run
# side by side.
LAYOUT_LANES ?= 1125,compact 1200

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

# The block's outline, pins and line buffers
CORE_UTILIZATION    = 54
CORE_SIZE           = 217.08 144.72
PIN_SPANS           =
WINDOW_SPAN         = 0.10 0.60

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

else ifeq ($(GRADE),compact)

# Folders and names
BUILD               = build/compact/flow
CHECKS_DIR          = build/compact/checks
VIEWS_DIR           = build/compact/views
VIEWS_LOG_DIR       = build/compact/views_logs
VIEW_NAME           = tamega_alf_compact
VIEW_OWN_ABSTRACT   = 1
LEAKAGE_OUT         = build/signoff/tamega_alf_compact_leakage
SIGNOFF_CONFIG      = signoff/tamega_alf_compact.toml
LEAKAGE_CONFIG      = signoff/tamega_alf_compact_leakage.toml

# The 1.125 GHz block's clock and netlist: the derivative lays out the
# block's own synthesis, so both start from the same gates.
CLK_PERIOD_PS       = 889
SIGNOFF_DESIGN      =
SYNTH_BUILD         = build/flow
REGISTER_VT_SLACK   =

# Outline at 65% of the scan netlist's cells and the macros, 3:2 with the
# long side north, frozen with its pin positions
CORE_UTILIZATION    = 65
CORE_SIZE           = 197.64 131.76

# The sample bus ends and the result stream starts clear of the east line
# buffer, so that no pin stands over it (specification, compact derivative).
PIN_SPANS           = north:0.02:0.54 north:0.655:0.98 west:0.70:0.98
WINDOW_SPAN         = 0.10 0.64

# Spare clusters: the nominal column pitch and one line more than the
# nominal grid (11 by 9 points, 17.97 by 14.64 um), so that the clusters keep
# at least 1% of the standard-cell area where the large macros cover a
# quarter of the core. Grids of 13 or 14 columns left registers beyond the
# reach at global placement, beside the line buffers (run compact-02).
SPARE_PITCH_X       = 18.0
SPARE_PITCH_Y       = 14.6

else ifeq ($(GRADE),1125)

CLK_PERIOD_PS       = 889
SIGNOFF_DESIGN      =

# Frozen at RTL freeze: the core from the scan netlist's cells and the
# macros at 54% (run place-02), with the pins in the order file's spans
# and the line buffers at a tenth and three fifths of the width
CORE_UTILIZATION    = 54
CORE_SIZE           = 217.08 144.72
PIN_SPANS           =
WINDOW_SPAN         = 0.10 0.60

# Set here, not defaulted, as the layout tool reads it from the environment
REGISTER_VT_SLACK   =

else
$(error GRADE is 1125 for the 1.125 GHz block, 1200 for the 1.2 GHz grade or compact for the derivative, not '$(GRADE)')
endif
