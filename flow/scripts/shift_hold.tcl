# ============================================================================
# shift_hold.tcl  Hold repair of the shift mode
# ============================================================================

# The session holds the functional constraints. With scan_en and test_mode
# at 1 for the repair, the paths that only the shift mode opens get their
# hold buffers too. Hold is timed edge to edge, so the functional clock
# period in the session makes no difference to it.
proc repair_shift_hold {} {
  set test_pins [get_ports {scan_en test_mode}]
  set_case_analysis 1 $test_pins
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_case_analysis 0 $test_pins
}
