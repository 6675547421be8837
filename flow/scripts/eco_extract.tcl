# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ============================================================================

# Usage: DB=5_2_route.odb OUT=prefix [EXTRACT_CORNERS="slow fast typ"] openroad -exit flow/scripts/eco_extract.tcl

# Runs in a session of its own, because extraction drops the router's patches
# from the database it works on. Rules, cut resistances and corner scaling
# are those of the sign-off extraction, so that the ECO and the hand-off
# views see the parasitics that sign-off times.
read_db $::env(DB)

# Cut resistances
# The flow's layer RC file writes its own via values into the technology of
# every database it saves, so the kit's cut resistances are put back here.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Nominal extraction
# The platform's rules file is byte for byte the kit's OpenRCX rules that
# sign-off reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Corners
# Sign-off scales capacitance 12% up and down and leaves resistance nominal.
# Each adjust_rc applies to the nominal extraction, not to the one before.
# The typical corner, which the ECO judge's clock power reads, keeps the
# nominal values and is written only when EXTRACT_CORNERS names it.
set corners {slow fast}
if {[info exists ::env(EXTRACT_CORNERS)]} { set corners $::env(EXTRACT_CORNERS) }
set factors [dict create slow 1.12 typ 1.0 fast 0.88]
foreach corner $corners {
  set factor [dict get $factors $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(OUT)_$corner.spef
}
