# ============================================================================
# stage_paths.tcl  Worst register-to-register paths of every endpoint, as JSON
# ============================================================================

# Usage, on a flow database with placement estimates and ideal clocks:
#   DB=3_place.odb SDC=3_place.sdc LIBS="a.lib b.lib" OUT=folder \
#     openroad -exit scripts/stage_paths.tcl
# with STAGE=grt on a global-routed database (propagated clocks, global-route
# estimates), or on the sign-off's own inputs of one corner and mode, with extracted
# parasitics and the routed clock tree:
#   TIMING=build/signoff/full/timing/func/CORNER OUT=folder \
#     openroad -exit scripts/stage_paths.tcl
# scripts/stage_report.py splits each path into cell and wire delay.

set paths_per_group [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]

if {[info exists ::env(TIMING)]} {
  set script [open [file join $::env(TIMING) sta.tcl]]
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
    if {![dict exists $settings $key]} { error "FAIL no ::so::$key in [file join $::env(TIMING) sta.tcl]" }
  }
  foreach {name value} [dict get $settings vars] { set ::env($name) $value }
  foreach lib [dict get $settings libs] { read_liberty $lib }
  read_db [dict get $settings odb]
  set spef [dict get $settings spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  set here [pwd]
  cd [dict get $settings root]
  foreach sdc [dict get $settings sdc] { read_sdc $sdc }
  cd $here
  set_propagated_clock [all_clocks]
} else {
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_db $::env(DB)
  read_sdc $::env(SDC)
  if {[info exists ::env(SET_RC)]} { source $::env(SET_RC) }
  if {[info exists ::env(STAGE)] && $::env(STAGE) eq "grt"} {
    # A global-routed database: the tree is built and the guides are stored
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

file mkdir $::env(OUT)
foreach clock {clk_core clk_axil} {
  if {[llength [get_clocks -quiet $clock]] == 0} { error "FAIL no clock $clock" }
  set file [file join $::env(OUT) $clock.json]
  report_checks -path_delay max -path_group $clock -group_path_count $paths_per_group \
    -endpoint_path_count 1 -format json > $file
  if {[file size $file] == 0} { error "FAIL no paths of $clock" }
}
puts "stage_paths: written to $::env(OUT)"
