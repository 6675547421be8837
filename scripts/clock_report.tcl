# ============================================================================
# clock_report.tcl  Clock insertion, skew, balance, slew and macro offsets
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
# Macros against their read registers
# ----------------------------------------------------------------------------

# Every read-data pin is followed through buffers and inverters to the pins
# that it loads. Each register data pin found there is compared with the
# macro's clock pin of the same port. A macro with no read register, or
# whose read data reaches anything else, fails as well.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

proc read_loads {pin} {
  set loads {}
  set queue [list [get_nets -quiet -of_objects $pin]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend queue [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc pin_distance {a b} {
  set box_a [[sta::sta_to_db_pin $a] getBBox]
  set box_b [[sta::sta_to_db_pin $b] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {(abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) \
               + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax])) / 2.0 / $dbu}]
}

set macros [dict create]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  dict set macros [get_full_name $cell] $cell
}
set macro_rows {}
foreach macro [lsort [dict keys $macros]] {
  set cell [dict get $macros $macro]
  set clock_times {}
  set register_times {}
  set offsets {}
  set farthest 0.0
  set others 0
  foreach port {A B} {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == ${port}_CLK"]
    set clock_time [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $clock_time] || abs($clock_time) > 1e6} { error "no clock arrival at $macro/${port}_CLK" }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {![string match ${port}_DOUT* [get_property $pin lib_pin_name]]} continue
      foreach load [read_loads $pin] {
        if {![dict exists $data_pins [get_full_name $load]]} {
          incr others
          continue
        }
        set register_clock [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
        set time [get_property $register_clock arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} { error "no clock arrival at [get_full_name $register_clock]" }
        lappend clock_times $clock_time
        lappend register_times $time
        lappend offsets [expr {$clock_time - $time}]
        set farthest [expr {max($farthest, [pin_distance $pin $load])}]
      }
    }
  }
  lappend macro_rows [list $macro $clock_times $register_times $offsets $farthest $others]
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

# Offset is the macro's clock arrival less its read register's, so a macro
# clocked ahead of every read register shows a negative offset
foreach row $macro_rows {
  lassign $row macro clock_times register_times offsets farthest others
  if {![llength $offsets]} {
    set failed 1
    puts [format "FAIL %-9s %s has no read register, %d other loads" macro $macro $others]
    continue
  }
  set latest [tcl::mathfunc::max {*}$offsets]
  set verdict [expr {$latest <= 0.0 && $others == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %-9s %-48s clock %.3f to %.3f ns, %3d read registers %.3f to %.3f ns, offset %+.3f to %+.3f ns, farthest %.1f um%s" \
    $verdict macro $macro [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times] \
    [llength $offsets] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
    [tcl::mathfunc::min {*}$offsets] $latest $farthest [expr {$others ? ", $others other loads" : ""}]]
}
exit $failed
