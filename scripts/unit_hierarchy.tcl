# ============================================================================
# unit_hierarchy.tcl  Keeps units and sub-units for the cell table
# ============================================================================

# Sourced by the flow's canonicalize step. Slang names each instance's module
# after its path (front_end$swordfish_demod.u_front_end), so a module stands
# for exactly one instance.
set unit_pattern [format {^\\?([a-z0-9_]+)\$%s\.u_[a-z0-9_]+(\.u_[a-z0-9_]+)?$} \
  $::env(DESIGN_NAME)]
set flattened {clock_gate sram_2p_256x32 sram_2p_256x16 config_register status_registers}

set kept 0
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if { ![regexp $unit_pattern $module -> type] || $type in $flattened } {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
  incr kept
}

# No kept unit means the naming above no longer matches the front end's
if { $kept == 0 } {
  error "unit_hierarchy.tcl: no unit module found"
}
puts "unit_hierarchy.tcl: $kept modules keep their hierarchy"
