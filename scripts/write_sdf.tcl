# ============================================================================
# write_sdf.tcl  Slow-corner SDF of the routed database
# ============================================================================

# Usage: DB=.../6_final.odb SPEF=.../6_final.spef SDC=.../6_final.sdc OUT=...sdf
#        openroad -exit scripts/write_sdf.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

read_db $::env(DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}

# The routed SDC gives the drive and load at the ports
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Icarus reads the typical value of each triple, which must be present
write_sdf -include_typ -digits 4 $::env(OUT)
report_checks -path_delay max -format end
