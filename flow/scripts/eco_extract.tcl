# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ============================================================================

# Usage: DB=5_2_route.odb OUT=prefix openroad -exit flow/scripts/eco_extract.tcl

# Runs in a session of its own, because extraction drops the router's patches
# from the database it works on. The slow and fast corners take the nominal
# resistance and capacitance 11% up and down.
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(OUT)_slow.spef
set fast [expr {0.89 / 1.11}]
adjust_rc -res_factor $fast -cc_factor $fast -gndc_factor $fast
write_spef $::env(OUT)_fast.spef
