# ============================================================================
# timing_model.tcl  Block timing model with on-chip variation in its checks
# ============================================================================

# Usage: CORNER=slow LIBRARIES=file DB= SPEF= SDC= WORK=dir OUT=model.lib \
#        openroad -exit flow/scripts/timing_model.tcl

# write_timing_model ignores set_timing_derate, so the constraints' 5% is
# put into the libraries instead: late delays from copies 5% up, early ones
# from copies 5% down. scripts/liberty_merge.py takes only the check arcs
# of this model into the view.
set corner  $::env(CORNER)
set work    $::env(WORK)
set scripts [file normalize [file join [file dirname [info script]] .. .. scripts]]
file mkdir $work

set libraries {}
set listing [open $::env(LIBRARIES)]
while {[gets $listing line] >= 0} {
  if {[regexp "^[string toupper $corner]_LIB_FILES:\\s*(.*)$" $line -> files]} {
    set libraries $files
  }
}
close $listing
if {[llength $libraries] == 0} { error "no [string toupper $corner]_LIB_FILES in $::env(LIBRARIES)" }

foreach library $libraries {
  set stem [file rootname [file tail $library]]
  exec python3 [file join $scripts liberty_scale.py] $library [file join $work ${stem}_late.lib] 1.05
  exec python3 [file join $scripts liberty_scale.py] $library [file join $work ${stem}_early.lib] 0.95
  read_liberty -max [file join $work ${stem}_late.lib]
  read_liberty -min [file join $work ${stem}_early.lib]
}

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)
