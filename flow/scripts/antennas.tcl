# ============================================================================
# antennas.tcl  Antenna repair on the global routes
# ============================================================================

# The margin of 30% leaves room for the detours that detailed routing adds
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Gate for detailed routing
# ----------------------------------------------------------------------------

# The Makefile starts detailed routing only when this figure meets its gate
estimate_parasitics -global_routing
puts [format "GRT gate: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
