# ============================================================================
# eco.tcl  Timing ECO on the routed database, ahead of fill
# ============================================================================

# Global-route parasitics misjudge the nets that detour round the delay rows
# (five times the capacitance of their estimate) and the clock arrivals, so
# the last repair runs here, on parasitics extracted from the routed wires
# (flow/scripts/eco_extract.tcl). Only the nets that the repair changed are
# routed again.

set block [ord::get_db_block]
set hooks [file dirname [info script]]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The global router follows every change from here on, so that only the
# changed nets are routed again at the end
source [file join $hooks global_route.tcl]
global_route -start_incremental

# Every instance's master and place before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clock nets above the Liberty fanout limit of 8 are split ahead of the
# parasitics, so that the new nets get placement estimates. The split nets
# keep their extracted values, which count the wire to every former load.
source [file join $hooks clock_balance.tcl]
clock_balance::split_fanout 8

# Placement estimates first, so that the nets the repair changes are
# estimated from their pins, then the extracted values for the rest.
set spef_prefix 5_2_eco
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) ${spef_prefix}_$corner.spef]
}
source [file join $hooks test_pins.tcl]
hold_test_pins
report_worst_slack -max
report_worst_slack -min
report_tns
free_test_pins

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Clock arrivals read from the routed tree, brought once more to the latest
# but for the last 0.2%, since a delay once inserted can't be taken back
set clock_balance::share 0.998
clock_balance "" 0.10
if {[clock_balance::check_fanout 8]} {
  error "ECO: clock nets above the fanout limit"
}

# Slew and capacitance first, held to 60% of the slew limit and 80% of the
# capacitance limit so that the long detours get stronger drivers, then
# setup with 0.1 ns in hand, then hold with the margin of the earlier stages
#
# No buffer is removed here. With the global router following the changes,
# a removal merges the routes of the buffer's two nets at its pins, and a
# route loaded from the guides need not have a segment that ends there:
# the repair stopped with GRT-0703 ("No segment was found in the routing
# that connects to the pin position") on run 5's and run 7's databases.
set moves [join [lsearch -all -inline -not -exact [split $::env(SETUP_MOVE_SEQUENCE) ,] unbuffer] ,]
repair_design -slew_margin 40 -cap_margin 20 -verbose
hold_test_pins
repair_timing -setup -setup_margin 0.10 -repair_tns 100 \
  -sequence $moves -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# The fill step that runs this script does not carry the flow's hold
# margin, which the shift-mode repair reads
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_shift_hold
free_test_pins

# Setup repair clones and rebuffers onto existing buffers, which left nets
# of 9 to 13 loads against the fanout limit of 8 (run 9a). A second design
# repair splits them.
repair_design -slew_margin 40 -cap_margin 20 -verbose

# Only new and resized cells move in legalization. The others are locked
# and put back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Only the nets whose pins changed or moved get new global routes. Every
# signal wire then goes and the detailed router follows the kept guides:
# with the other wires in place it found no access point on pins of cells
# beside the moved ones (DRT-1231), also after their own nets and those of
# every neighbour in the row lost their wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
}
puts "ECO: $changed instances new, resized or moved"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
repair_antennas -iterations 5 -ratio_margin 30

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] \
  -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# New and changed nets carry estimates only, so these figures lean hopeful
hold_test_pins
report_worst_slack -max
report_worst_slack -min
report_tns
free_test_pins
