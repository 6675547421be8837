# ============================================================================
# post_cts.tcl  Constraints from the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
