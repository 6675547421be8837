# ============================================================================
# clock_report.tcl  Clock insertion, skew, balance and slew at the slow corner
# ============================================================================

# Usage: DB=build/flow/.../4_cts.odb [SPEF=...] [CORNER=fast] openroad -exit scripts/clock_report.tcl

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# CORNER=fast reads the fast views instead, for the integration notes. The
# limits are those of the slow corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_view  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
puts "Clock report at the $corner corner"

read_db $::env(DB)
read_liberty $platform/lib/sg13g2_stdcell_${cell_view}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_${macro_view}.lib
}

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# A spare gate's enable is tied low, which stops the clock at the gate in
# the analysis. The enables are set to 1 here by case analysis, so that the
# spare flip-flops count among the sinks with the arrival that a revision
# using them will see.
set spare_enables [get_pins -quiet spare_*_gate_*/GATE]
if {[llength $spare_enables]} { set_case_analysis 1 $spare_enables }

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and the clock pins of every macro found by its master.
# The SRAM views declare their clocks as registers too, so each pin is kept
# once by name.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set pin [get_pins "[$inst getName]/$pin"]
    dict set sinks [get_full_name $pin] $pin
  }
}

set arrivals [dict create]
foreach pin [dict values $sinks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}

# Tap region of each sink, and whether a clock gate lies above it
source $root/scripts/clock_network.tcl
clock_network::walk
set spread [dict create]
foreach {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set tap   -
  set kind  ungated
  if {[dict exists $clock_network::sinks $pin]} {
    set sink [dict get $clock_network::sinks $pin]
    if {[dict get $sink tap] ne ""} { set tap [dict get $sink tap] }
    if {[dict get $sink gate] ne ""} { set kind gated }
  }
  dict lappend spread [list [get_name [lindex $clocks 0]] $tap] $kind [get_property $pin arrival_max_rise]
}

# Spare flip-flops are sinks like the others, each behind its own spare
# gate on the clock of its name
set spare_flops 0
set spare_reached 0
set spare_stray {}
set spare_arrivals {}
foreach {name pin} $sinks {
  if {![regexp {^spare_([0-9]+)_flop_(core|axil)/CLK$} [string map {\\ {}} $name] -> group clock]} continue
  incr spare_flops
  set gate spare_${group}_gate_$clock
  if {[dict exists $clock_network::sinks $pin]
      && [dict get $clock_network::sinks $pin gate] eq $gate
      && [dict get $clock_network::sinks $pin clock] eq "clk_$clock"
      && [dict exists $clock_network::cells $gate]
      && [llength [get_property $pin clocks]] == 1} {
    incr spare_reached
    lappend spare_arrivals [get_property $pin arrival_max_rise]
  } else {
    lappend spare_stray $name
  }
}
set spare_instances [llength [get_cells -quiet spare_*_flop_*]]
set spare_gates 0
dict for {cell_name cell} $clock_network::cells {
  if {[regexp {^spare_[0-9]+_gate_(core|axil)$} $cell_name]} { incr spare_gates }
}

# Worst clock-pin slew, rise or fall
set slew_worst -1.0
set slew_pin ""
foreach {name pin} $sinks {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "no slew at $name" }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set insertion_limit 2.7
set skew_limit      0.6
set balance_limit   0.3
set slew_limit      0.15

puts [format "%-10s %7s %9s %9s %9s %9s" clock sinks min_ns mean_ns max_ns skew_ns]
set all {}
set mean [dict create]
dict for {clock times} $arrivals {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $times] $low \
    [dict get $mean $clock] $high [expr {$high - $low}]]
  lappend all {*}$times
}
set low  [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "%-10s %7d %9.3f %9s %9.3f %9.3f" all [llength $all] $low "" $high [expr {$high - $low}]]

set balance [expr {[dict get $mean clk_axil] - [dict get $mean clk_core]}]
puts [format "clk_axil mean less clk_core mean: %.3f ns" $balance]

# Arrival spread per tap region
puts ""
puts "Arrivals per tap region in ns; the gap is the latest gated sink less the latest ungated one"
puts [format "%-3s %-8s %-14s %7s %8s %8s %7s %8s %8s %8s" "" clock tap ungated earliest latest \
  gated earliest latest gap]
foreach key [lsort [dict keys $spread]] {
  lassign $key clock tap
  set row [format "tap %-8s %-14s" $clock $tap]
  set latest {}
  foreach kind {ungated gated} {
    set times {}
    foreach {sink_kind time} [dict get $spread $key] {
      if {$sink_kind eq $kind} { lappend times $time }
    }
    if {[llength $times]} {
      set last [tcl::mathfunc::max {*}$times]
      append row [format " %7d %8.3f %8.3f" [llength $times] [tcl::mathfunc::min {*}$times] $last]
      lappend latest $last
    } else {
      append row [format " %7d %8s %8s" 0 - -]
    }
  }
  if {[llength $latest] == 2} {
    append row [format " %8.3f" [expr {[lindex $latest 1] - [lindex $latest 0]}]]
  } else {
    append row [format " %8s" -]
  }
  puts $row
}
puts ""

set failed 0
foreach {name value limit} [list insertion $high $insertion_limit skew [expr {$high - $low}] $skew_limit \
                                 balance [expr {abs($balance)}] $balance_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %-9s %.3f ns (limit %.1f)" $verdict $name $value $limit]
}

set verdict [expr {$slew_worst <= $slew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "%s %-9s %.3f ns (limit %.2f) at %s" $verdict slew $slew_worst $slew_limit $slew_pin]

set verdict [expr {$spare_instances > 0 && $spare_reached == $spare_instances ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "%s %-9s %d of %d spare flip-flops reached through their own gates, %d spare gates in the tree%s%s" \
  $verdict spares $spare_reached $spare_instances $spare_gates \
  [expr {[llength $spare_arrivals] ? [format ", arrivals %.3f to %.3f ns" [tcl::mathfunc::min {*}$spare_arrivals] \
    [tcl::mathfunc::max {*}$spare_arrivals]] : ""}] \
  [expr {[llength $spare_stray] ? ", not reached: [lrange $spare_stray 0 4]" : ""}]]
exit $failed
