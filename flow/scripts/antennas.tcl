# ============================================================================
# antennas.tcl  Shift-mode hold, antenna repair and the routing gate
# ============================================================================

# Shift-mode hold on global-route parasitics
source [file join [file dirname [info script]] shift_hold.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
repair_shift_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt

# The margin of 30% leaves room for the detours that detailed routing adds
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Gate for detailed routing
# ----------------------------------------------------------------------------

# The Makefile starts detailed routing only when the setup figure meets
# its gate. The session holds the functional constraints; the shift mode's
# hold is read with its case values and its setup at 40 ns in a session of
# its own (flow/scripts/mode_figures.tcl).
estimate_parasitics -global_routing
puts [format "GRT gate: setup WNS %.3f ns" [sta::worst_slack -max -scene slow]]
puts [format "GRT gate: hold WNS %.3f ns" [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scene fast -digits 3

set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 1 $test_pins
puts [format "GRT gate: shift-mode hold WNS %.3f ns" [sta::worst_slack -min -scene fast]]
report_checks -path_delay min -scene fast -digits 3
set_case_analysis 0 $test_pins
