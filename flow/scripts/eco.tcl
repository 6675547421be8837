# ============================================================================
# eco.tcl  Timing ECO on the routed database, ahead of fill
# ============================================================================

# Global-route parasitics misjudge the nets that detour round the delay rows
# (five times the capacitance of their estimate) and the clock arrivals, so
# the last repair runs here, on parasitics extracted from the routed wires
# (flow/scripts/eco_extract.tcl). It runs ahead of the fill step's filler
# placement. Only the nets that it changes are routed again afterwards, in
# sessions of their own with every other wire held (eco/route.tcl and
# eco/merge.tcl), so this script writes their names for those steps.

set block [ord::get_db_block]
set hooks [file dirname [info script]]
file delete -force [file join $::env(RESULTS_DIR) eco_released_nets.txt]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Every instance's master and place, and every net's pins, before the changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# New cells by the class of the step that added them, for the run record.
# The fill step sources this script inside a procedure, so the counts live
# in the caller's frame.
set known $before
set added [dict create]
proc count_new {class} {
  upvar 1 known known added added
  dict incr added $class 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    dict set known [$inst getName] 1
    dict incr added $class
  }
}

# Clock nets above the Liberty fanout limit of 8 are split ahead of the
# parasitics, so that the new nets get placement estimates. The split nets
# keep their extracted values, which count the wire to every former load.
source [file join $hooks clock_balance.tcl]
clock_balance::split_fanout 8
count_new "clock balance"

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

# Clock arrivals read from the routed tree, brought to the latest arrival
# with the tree's own rule and quantum (flow/scripts/post_cts.tcl)
clock_balance "" 0.10
if {[clock_balance::check_fanout 8]} {
  error "ECO: clock nets above the fanout limit"
}
count_new "clock balance"

# Slew and capacitance first, held to 60% of the slew limit and 80% of the
# capacitance limit so that the long detours get stronger drivers, then
# setup with 0.2 ns in hand, then hold with the margin of the earlier stages
#
# The setup margin covers the lead of the round's own estimate over its
# extraction: run 37's repair left -0.001 ns on placement estimates of the
# nets that it changed, and the extraction of the routed round read
# -0.085 ns.
#
# No buffer is removed here. While the global router followed the repair,
# as it did up to run 15, a removal stopped it with GRT-0703 ("No segment
# was found in the routing that connects to the pin position") on run 5's
# and run 7's databases, and the repair has not been tried with removals
# since.
#
# Buffering, which the earlier stages leave out (flow/config.mk), is added
# after pin swapping. Many of the kit's cells come in one size (xor2,
# xnor2, o21ai, a221oi, nand3), and on run 40's routed database the round
# stopped at -0.03 ns of its estimate on an sg13g2_xor2_1 that drove a
# 77 fF detour round the lower delay row, where no other move applies.
# With buffering, the same round on that database reached +0.036 ns with
# 36 buffers, and every other endpoint +0.18 ns or more.
set moves [lsearch -all -inline -not -exact [split $::env(SETUP_MOVE_SEQUENCE) ,] unbuffer]
set swap [lsearch -exact $moves swap]
set moves [join [linsert $moves [expr {$swap < 0 ? [llength $moves] : $swap + 1}] buffer] ,]
puts "ECO setup moves: $moves"
repair_design -slew_margin 40 -cap_margin 20 -verbose
count_new "electrical repair"
hold_test_pins
source [file join $hooks reset_budget.tcl]
reset_budget::apply
repair_timing -setup -setup_margin 0.20 -repair_tns 100 \
  -sequence $moves -skip_buffer_removal -verbose
reset_budget::remove
count_new "setup repair"
repair_timing -hold -hold_margin 0.05 -verbose

# The fill step that runs this script does not carry the flow's hold
# margin, which the shift-mode repair reads
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_shift_hold
free_test_pins
count_new "hold buffers"

# Setup repair clones and rebuffers onto existing buffers, which left nets
# of 9 to 13 loads against the fanout limit of 8 (run 9a). A second design
# repair splits them.
repair_design -slew_margin 40 -cap_margin 20 -verbose
count_new "electrical repair"

# Power recovery: combinational cells with a path slack of 0.6 ns or more,
# on their own pins and on the drivers of their inputs, and with no net
# above 0.05 pF on their pins, step down one size, and go back where a
# path through them falls below 0.3 ns of setup slack or a driver of their
# inputs below the hold margin (flow/scripts/power_recovery.tcl). The rest
# of the block's power is a goal of the project, and run 44 missed it by
# 0.2 mW at both grades. On run 44's final database, with sign-off's
# extraction and workload, these bars stepped down 1,557 cells for
# 0.400 mW at 150 MHz, with setup and hold unchanged at +0.003 and
# +0.049 ns. Without the net bound, 2,526 cells stepped down in the round,
# and the routing again of their nets took one from 0.079 to 0.190 pF and
# setup to -0.235 ns.
hold_test_pins
source [file join $hooks power_recovery.tcl]
set stepped_down [power_recovery::run 0.6 0.3 0.05]
free_test_pins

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
# Changed cells and nets
# ----------------------------------------------------------------------------

# A cell is changed when it is new, resized or moved, and a net when its
# pins changed or one of its cells did. Only these nets are routed again.
set changed_cells [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} { incr resized }
  }
  dict set changed_cells $name 1
}
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      dict set changed_nets $name 1
      break
    }
  }
}

set file [open [file join $::env(RESULTS_DIR) eco_new_cells.txt] w]
puts $file [join [lsort [dict keys $changed_cells]] \n]
close $file
set file [open [file join $::env(RESULTS_DIR) eco_changed_nets.txt] w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file

puts [format "ECO cells: clock balance %d, electrical repair %d, setup repair %d, hold buffers %d, resized %d, of them stepped down for power %d" \
  [dict get $added "clock balance"] [dict get $added "electrical repair"] \
  [dict get $added "setup repair"] [dict get $added "hold buffers"] $resized [llength $stepped_down]]
puts [format "ECO changes: %d cells new, resized or moved, %d nets to route of %d" \
  [dict size $changed_cells] [dict size $changed_nets] [dict size $pins_before]]

# New and changed nets carry estimates only, so these figures lean hopeful
hold_test_pins
report_worst_slack -max
report_worst_slack -min
report_tns
free_test_pins
