# ============================================================================
# post_route.tcl  Fanout split after the route stage's antenna repair
# ============================================================================

# The route stage repairs antennas after detailed routing on its own
# (MAX_REPAIR_ANTENNAS_ITER_DRT keeps the flow's default of 5), after the
# check at global route. In run 12 it put 5 diodes on
# u_detector.metric_valid and took it from 6 to 11 loads, against the
# Liberty limit of 8. The nets above the limit are split here, in the
# router's own session, so that its next detailed route is incremental and
# routes only the nets that changed, as after its antenna repair.
source [file join [file dirname [info script]] fanout.tcl]
set block [ord::get_db_block]
set over [fanout::report 8 "after antenna repair"]

# Every cell's master and place, and every wire, before the split
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc wire_sum {wire} {
  set codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return [zlib crc32 [join $codes]]
}
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires [$net getName] [wire_sum [$net getWire]]
}

# ----------------------------------------------------------------------------
# Split and incremental route
# ----------------------------------------------------------------------------

# A buffer at the end of a long wire can take a diode of its own, and a
# clock cell's copy loads the net above it, so the split is repeated up to
# three times
source [file join [file dirname [info script]] global_route.tcl]
for {set round 1} {$round <= 3 && [llength $over]} {incr round} {
  global_route -start_incremental
  fanout::split 8 $over

  # Only the new and moved cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route.rpt

  # The stage's own router arguments (all_args of the flow's detail_route.tcl)
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  set over [fanout::report 8 "after split $round"]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Nets whose wires the split changed, against those it held
set rerouted 0
set held 0
dict for {name signature} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_sum [$net getWire]] ne $signature} {
    incr rerouted
  } else {
    incr held
  }
}
set added 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $wires [$net getName]]} { incr added }
}
puts "Fanout split: $rerouted nets with changed wires, $added new, $held held"
if {[llength $over]} {
  error "Fanout: [llength $over] nets above the limit after detailed routing"
}
