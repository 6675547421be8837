# ============================================================================
# eco_round.tcl  Second timing ECO round on the filled database
# ============================================================================

# Run by the flow's 'run' target. The first round's changed nets were
# timed on placement estimates and its routes moved, so the sign-off's
# extraction still finds a few endpoints short. This round extracts the
# result again (flow/scripts/eco_extract.tcl, ECO_SPEF) and repeats the
# repair and reroute of flow/scripts/eco.tcl on it, without clock balancing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

remove_fillers
set ::env(ECO_CLOCK_BALANCE) 0
source [file join [file dirname [info script]] eco.tcl]

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "ECO round: written"
