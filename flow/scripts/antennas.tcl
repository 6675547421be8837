# ============================================================================
# antennas.tcl  Antenna repair on the global routes
# ============================================================================

# The margin of 30% leaves room for the detours that detailed routing adds
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
