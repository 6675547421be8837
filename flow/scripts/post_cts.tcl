# ============================================================================
# post_cts.tcl  Constraints from the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

# Repair strings long chains of rebuffer cells on side paths and then fails
# on them. Removing the chains and repairing setup once more took the worst
# slack after the tree from -1.08 to -0.31 ns.
set chains [get_cells -quiet rebuffer*]
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
