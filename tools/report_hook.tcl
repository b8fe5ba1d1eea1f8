# ============================================================================
# report_hook.tcl  Failing paths by register after a layout stage
# ============================================================================

report_failing_paths -format tsv -max_count 200 \
  -file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_failing_paths.tsv
