# ============================================================================
# write_func_sdc.tcl  Functional SDC of one grade from the final database
# ============================================================================

# Usage: DB=6_final.odb SPEF=swordfish_demod_slow.spef CORE_PERIOD=6.666 OUT=func.sdc
#        openroad -exit scripts/write_func_sdc.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

read_db $::env(DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints of the grade
# ----------------------------------------------------------------------------

# The flow's own SDC leaves the test pins free and carries the flow's
# period, so the grade's copy is written afresh from the source with the
# test pins held low. The reference registers of the port budgets are
# chosen on the final tree and the SPEF given, at the slow corner.
set ::clock_tree_built 1
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::env(FREE_TEST_PINS) 0
source $sdc_file

write_sdc -no_timestamp $::env(OUT)
puts "func.sdc at CORE_PERIOD $::CORE_PERIOD ns written to $::env(OUT)"
