# ============================================================================
# leaf_report.tcl  Clock arrivals at the ECO's clock leaves
# ============================================================================

# Usage: DB=6_final.odb SPEF=prefix LEAVES=eco_clock_leaves.txt OUT=file
#        openroad -exit eco/leaf_report.tcl (in the flow's run target)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}

# Latest arrival of the rising clock at each sink of the leaves, slow corner
set out [open $::env(OUT) w]
set file [open $::env(LEAVES)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line " "] leaf pin
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    puts $out "$leaf $pin absent"
    continue
  }
  set arrival [lindex [get_property $object arrival_max_rise] 0]
  puts $out [format "%s %s %.3f" $leaf $pin $arrival]
}
close $file
close $out
