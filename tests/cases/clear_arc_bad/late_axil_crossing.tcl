# ============================================================================
# late_axil_crossing.tcl  AXI4-Lite to core paths made 2 ns later
# ============================================================================

# The AXI4-Lite reset's paths into the core registers (CONTROL.ENABLE to
# the data-path enable register among them) take an extra 2 ns of setup
# uncertainty, more than their slack at either grade
set_clock_uncertainty -setup 2.0 -from [get_clocks clk_axil] -to [get_clocks clk_core]
puts "bad case: 2.0 ns setup uncertainty from clk_axil to clk_core"
