# ============================================================================
# post_cts.tcl  Clock latency balancing, constraints, then timing repair
# ============================================================================

# Latency balancing in two passes to the same target
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# The tree builder can leave a level out and hang 16 buffers on one
# (run 7's channel tap), against the Liberty fanout limit of 8
clock_balance::split_fanout 8
detailed_placement
estimate_parasitics -placement

set target [clock_balance "" 0.10]
detailed_placement
estimate_parasitics -placement
clock_balance $target 0.10
detailed_placement

# Macros against their read registers, in two passes as well
estimate_parasitics -placement
clock_balance::macro_lead $target
detailed_placement
estimate_parasitics -placement
clock_balance::macro_lead $target
detailed_placement
clock_balance::check_fanout 8

# Spare flip-flops and gates are held once the tree has reached their clock
# pins
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_count
  }
}
puts "Spares: $spare_count flip-flops and gates held after the tree"

# Port budgets count from the mean clock arrival, which exists only now
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] test_pins.tcl]
hold_test_pins
repair_timing_helper
repair_shift_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
free_test_pins
