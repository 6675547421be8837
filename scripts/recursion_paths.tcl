# ============================================================================
# recursion_paths.tcl  Worst add-compare-select recursion path at a corner
# ============================================================================

# Usage: TIMING=build/signoff/full/timing/func/CORNER openroad -exit scripts/recursion_paths.tcl
# Reads the libraries, layout, parasitics and constraints that the sign-off's
# timing run of that corner and mode used (its sta.tcl), and reports the
# worst setup path from a path-metric register back to a path-metric
# register, and every path exception of the constraints.

set timing $::env(TIMING)
set script [open [file join $timing sta.tcl]]
set settings {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) (.*)$} $line -> key value]} {
    if {[string index $value 0] eq "\["} {
      dict set settings $key [subst $value]
    } else {
      dict set settings $key [lindex $value 0]
    }
  }
}
close $script
foreach key {libs odb spef sdc vars root} {
  if {![dict exists $settings $key]} { error "FAIL no ::so::$key in [file join $timing sta.tcl]" }
}
foreach {name value} [dict get $settings vars] { set ::env($name) $value }

foreach lib [dict get $settings libs] { read_liberty $lib }
read_db [dict get $settings odb]
set spef [dict get $settings spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
cd [dict get $settings root]
foreach sdc [dict get $settings sdc] { read_sdc $sdc }
set_propagated_clock [all_clocks]

# The path-metric registers are the drivers of the detector's path_metric nets
set metrics {}
set ends {}
foreach net [get_nets -quiet {u_detector.path_metric*}] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $inst -filter "name == CLK"]] == 0} continue
    lappend metrics [get_pins -of_objects $inst -filter "name == CLK"]
    lappend ends    [get_pins -of_objects $inst -filter "name == D"]
  }
}
if {[llength $metrics] == 0 || [llength $ends] == 0} { error "FAIL no path-metric registers found" }
puts "[llength $metrics] path-metric registers"
report_checks -path_delay max -from $metrics -to $ends -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -from $metrics -to $ends -group_path_count 5 -format end
