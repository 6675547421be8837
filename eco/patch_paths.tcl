# ============================================================================
# patch_paths.tcl  Worst paths through the used spares, one mode
# ============================================================================

# Run by the flow's 'run' target with ECO_DB, ECO_SPEF (extraction prefix)
# and ECO_MODE (func or shift), in the results folder of the ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(ECO_DB)]

set ::clock_tree_built 1
set ::env(FREE_TEST_PINS) 0
read_sdc [expr {$::env(ECO_MODE) eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(FUNC_SDC_FILE)}]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(ECO_SPEF)_$corner.spef]
}

# Outputs of the used spares, and the scan inputs of the cells after them
set pins {}
set file [open [file join $::env(RESULTS_DIR) eco_used_spares.txt]]
foreach line [split [read $file] \n] {
  if {[llength $line] < 3} continue
  set name [lindex $line 0]
  foreach pin {Y X Q GCLK L_HI} {
    set found [get_pins -quiet $name/$pin]
    if {$found ne "" && [get_nets -quiet -of_objects $found] ne ""} { lappend pins {*}$found }
  }
}
close $file

set setup [sta::worst_slack -max -scene slow]
set hold  [sta::worst_slack -min -scene fast]
puts [format "ECO paths: %s, worst setup %.3f ns, worst hold %.3f ns over the design" $::env(ECO_MODE) $setup $hold]
report_checks -path_delay max -scene slow -through $pins -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scene fast -through $pins -group_path_count 3 -endpoint_path_count 1 -digits 3
foreach kind {max min} scene {slow fast} {
  set path [lindex [find_timing_paths -path_delay $kind -scene $scene -through $pins] 0]
  if {$path eq ""} { puts "ECO paths: $::env(ECO_MODE) $kind no path through the patch"; continue }
  puts [format "ECO paths: %s %s through the patch, slack %.3f ns, %s to %s" $::env(ECO_MODE) \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Hold misses through the patch, which the next assignment pass puts behind
# spare delay cells
set misses [find_timing_paths -path_delay min -scene fast -through $pins -slack_max 0 \
  -group_path_count 100 -endpoint_path_count 1]
set file [open [file join $::env(RESULTS_DIR) eco_hold_misses.txt] a]
foreach path $misses {
  puts $file [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] $::env(ECO_MODE)]
}
close $file
puts "ECO paths: $::env(ECO_MODE) hold misses through the patch [llength $misses]"
