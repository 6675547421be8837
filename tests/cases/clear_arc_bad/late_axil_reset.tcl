# ============================================================================
# late_axil_reset.tcl  AXI4-Lite reset register made 3.3 ns late
# ============================================================================

set registers {}
foreach cell [get_cells -quiet {u_axil_reset.stage2_n*}] {
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} { lappend registers $cell }
}
if {[llength $registers] != 1} { error "FAIL no AXI4-Lite reset register" }
set name [get_full_name [lindex $registers 0]]
set_annotated_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/Q] 3.3
puts "bad case: $name clock to output annotated 3.3 ns"
