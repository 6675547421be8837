# ============================================================================
# func.sdc  Functional-mode constraints of swordfish_demod
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# One layout serves two grades, each signed off with its own core period:
# 6.666 ns (150 MHz, the speed grade, for which the layout is built) and
# 7.518 ns (133 MHz, the specification's). CORE_PERIOD, a Tcl or an
# environment variable, names the grade's period; the flow exports it
# (flow/config.mk) and each sign-off configuration sets it for its modes.
# Without one, the speed grade's period applies.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 6.666
}
if {$core_period ni {6.666 7.518}} {
  error "func.sdc: CORE_PERIOD $core_period is neither grade's (6.666 or 7.518 ns)"
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axil is clk_core divided by two outside the block, rising edges aligned,
# so every path between the domains is timed.
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 2 \
  [get_ports clk_axil]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and test controls are low in functional mode. The flow reads this
# file with FREE_TEST_PINS=1 and holds them only around timing repair, so
# that electrical repair still buffers their nets.
if {![info exists ::env(FREE_TEST_PINS)] || !$::env(FREE_TEST_PINS)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports  [get_ports {clk_core clk_axil}]
set reset_ports  [get_ports {rst_core_n rst_axil_n}]
set sample_in    [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid}]
set sample_out   [get_ports s_axis_sample_tready]
set llr_in       [get_ports m_axis_llr_tready]
set llr_out      [get_ports {m_axis_llr_tdata[*] m_axis_llr_tvalid}]
set soft_in      [get_ports {s_axis_soft_tdata[*] s_axis_soft_tvalid}]
set soft_out     [get_ports s_axis_soft_tready]
set axil_in      [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                             s_axil_rready}]
set axil_out     [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set scan_core_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6]}]
set scan_axil_in  [get_ports scan_in[7]]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6]}]
set scan_axil_out [get_ports scan_out[7]]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.020 [all_outputs]
set_load 0.030 $axil_out

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axil_clock [at_mean_arrival clk_axil]

# Samples from the channelizer
set_input_delay  {*}$core_clock -max 3.4 $sample_in
set_input_delay  {*}$core_clock -min 0.0 $sample_in
set_output_delay {*}$core_clock -max 3.4 $sample_out
set_output_delay {*}$core_clock -min 0.0 $sample_out

# LLRs to the decoder
set_input_delay  {*}$core_clock -max 3.0 $llr_in
set_input_delay  {*}$core_clock -min 0.0 $llr_in
set_output_delay {*}$core_clock -max 3.0 $llr_out
set_output_delay {*}$core_clock -min 0.0 $llr_out

# Soft symbols from the decoder
set_input_delay  {*}$core_clock -max 3.0 $soft_in
set_input_delay  {*}$core_clock -min 0.0 $soft_in
set_output_delay {*}$core_clock -max 3.0 $soft_out
set_output_delay {*}$core_clock -min 0.0 $soft_out

# AXI4-Lite register bank
set_input_delay  {*}$axil_clock -max 7.5 $axil_in
set_input_delay  {*}$axil_clock -min 0.0 $axil_in
set_output_delay {*}$axil_clock -max 7.5 $axil_out
set_output_delay {*}$axil_clock -min 0.0 $axil_out

# Scan and test controls
set_input_delay  {*}$core_clock -max 3.0 $scan_core_in
set_input_delay  {*}$core_clock -min 0.0 $scan_core_in
set_input_delay  {*}$axil_clock -max 3.0 $scan_axil_in
set_input_delay  {*}$axil_clock -min 0.0 $scan_axil_in
set_output_delay {*}$core_clock -max 3.0 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_output_delay {*}$axil_clock -max 3.0 $scan_axil_out
set_output_delay {*}$axil_clock -min 0.0 $scan_axil_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous to the block and enter through a two-stage
# synchronizer on their own clock, so only the wire to the first stage is
# bounded. Hold is not checked because the synchronizer tolerates any arrival.
# The bound is 6.6 ns at both grades, within the speed grade's longest
# set_max_delay (6.6 ns) and the specification's (7.5 ns).
set_max_delay 6.6 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
