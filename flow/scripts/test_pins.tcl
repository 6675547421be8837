# ============================================================================
# test_pins.tcl  Mode of the test pins around timing repair
# ============================================================================

# The flow reads the constraints with scan_en and test_mode free, so that
# electrical repair buffers their nets. Timing repair and timing figures
# hold them at 0, as the functional mode does.
proc hold_test_pins {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc free_test_pins {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# With both pins at 1 for the repair, the paths that only the shift mode
# opens get their hold buffers too. Hold is timed edge to edge, so the
# functional clock period in the session makes no difference to it.
proc repair_shift_hold {} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  hold_test_pins
}
