# ============================================================================
# shift.sdc  Scan-shift constraints of swordfish_demod
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]

# In shift both clocks run at 25 MHz in phase, so clk_axil follows clk_core
# without division here.
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 1 \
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

# Shift holds scan enable and test mode high: clock gates open, reset ports
# bypass the synchronizers and the macros are disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports   [get_ports {clk_core clk_axil}]
set reset_ports   [get_ports {rst_core_n rst_axil_n}]
set axil_out      [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                              s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
                              scan_out[7]}]
set axil_in       [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                              s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                              s_axil_rready scan_in[7]}]
set core_in       [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid m_axis_llr_tready
                              s_axis_soft_tdata[*] s_axis_soft_tvalid scan_in[0] scan_in[1]
                              scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out      [get_ports {s_axis_sample_tready m_axis_llr_tdata[*] m_axis_llr_tvalid
                              s_axis_soft_tready scan_out[0] scan_out[1] scan_out[2]
                              scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.020 [all_outputs]
set_load 0.030 $axil_out

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets, 30% of the shift period from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axil_clock [at_mean_arrival clk_axil]

# Core-domain ports and chains 0 to 6
set_input_delay  {*}$core_clock -max 12.0 $core_in
set_input_delay  {*}$core_clock -min 0.0  $core_in
set_output_delay {*}$core_clock -max 12.0 $core_out
set_output_delay {*}$core_clock -min 0.0  $core_out

# AXI4-Lite ports and chain 7
set_input_delay  {*}$axil_clock -max 12.0 $axil_in
set_input_delay  {*}$axil_clock -min 0.0  $axil_in
set_output_delay {*}$axil_clock -max 12.0 $axil_out
set_output_delay {*}$axil_clock -min 0.0  $axil_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In shift the reset ports reach the register clears directly. The tester
# holds them inactive while it shifts, so only the wire is bounded, and the
# removal check is dropped because no edge of a reset meets a shift edge.
# One file serves both grades, so the bound is the speed grade's longest
# set_max_delay, 6.6 ns (release 1.6's reset tree took 5.22 ns in shift).
set_max_delay 6.6 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
