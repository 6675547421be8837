# ============================================================================
# report_timing.tcl  Slow-corner timing of a flow database
# ============================================================================

# Usage: DB=3_place.odb [MODE=shift] [SPEF=...] openroad -exit flow/scripts/report_timing.tcl

set root     [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $::env(DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}

# Clocks are propagated once the database holds a tree
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} { set ::clock_tree_built 1 ; break }
}
read_sdc $root/constraints/$mode.sdc

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source [file join [file dirname [info script]] set_rc.tcl]
  estimate_parasitics -placement
}

puts "mode $mode, slow corner, clock tree built: $::clock_tree_built"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
