# ============================================================================
# reset_budget.tcl  Bounds on reset assertion paths to the ports, for repair
# ============================================================================

# A reset asserts at a clock edge from its synchronizer's second stage and
# clears registers at their RESET_B pins. Where such a register drives an
# output port, the assertion reaches the port through the register's
# clear-to-output arc, which the timer leaves off; only the own clear-pin
# check times it (scripts/clear_arc_timing.tcl). Timing repair sees no
# more of that path than the recovery check at RESET_B, several
# nanoseconds loose, and leaves the reset net as electrical repair strung
# it. In run 37 the core reset crossed the block from its synchronizer to
# the LLR and soft-symbol port registers through eleven stages of buf_1 to
# buf_4 in 2.8 ns, and the clear reached m_axis_llr_tdata 0.387 ns after
# the port's output budget at 150 MHz, slow corner.
#
# reset_budget::apply bounds each such path for the repair that follows:
# a maximum delay, clock latencies aside, from the synchronizer's clock
# pin to the port register's RESET_B. The bound is the port's required
# time, less the arrival at the synchronizer's output (clock latency and
# clock-to-output), less the delay from the port register's output to the
# port, less RESET_BUDGET_MARGIN_NS (0.1 ns). The synchronizer's
# clock-to-output, which the bounded delay counts, stands in for the port
# register's clear-to-output, which the port's path counts (0.387 and
# 0.408 ns in run 37), and the recovery time that the bound subtracts
# comes on top of the margin. reset_budget::remove takes the bounds out
# again, so that the gate figures, the judge and the constraints that the
# flow writes are the sign-off's own.

namespace eval reset_budget {
  variable sources {u_core_reset.stage2_n* u_axil_reset.stage2_n*}
  variable bounds {}
}

proc reset_budget::worst_end {args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  return [lindex $ends 0]
}

proc reset_budget::point_time {point property} {
  set value [get_property $point $property]
  if {![string is double -strict $value]} {
    error "Reset budget: no $property at [get_full_name [get_property $point pin]]"
  }
  return $value
}

proc reset_budget::apply {} {
  variable sources
  variable bounds
  set bounds {}
  set margin [expr {[info exists ::env(RESET_BUDGET_MARGIN_NS)] ? $::env(RESET_BUDGET_MARGIN_NS) : 0.1}]
  set source_clock_pins {}
  foreach pattern $sources {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend source_clock_pins [get_full_name $cell]/CLK
      }
    }
  }
  if {[llength $source_clock_pins] != [llength $sources]} {
    error "Reset budget: [llength $source_clock_pins] synchronizer stages found for [llength $sources] patterns"
  }
  set tightest [dict create]
  foreach port [all_outputs] {
    # The scan outputs carry an assertion only to the tester, which holds
    # the resets through the reset ports while test_mode is high
    if {[string match scan_* [get_full_name $port]]} continue
    set port_end [worst_end -to $port]
    if {$port_end eq "" || [get_property $port_end endpoint_clock] eq ""} continue
    set port_required [expr {[point_time [lindex [get_property $port_end points] end] arrival]
                             + [get_property $port_end slack]}]
    foreach start [get_fanin -to $port -startpoints_only -only_cells] {
      set reset_pin [get_pins -quiet [get_full_name $start]/RESET_B]
      if {$reset_pin eq ""} continue
      set register_end [worst_end -from [get_pins [get_full_name $start]/CLK] -to $port]
      if {$register_end eq ""} continue
      set points [get_property $register_end points]
      set to_port [expr {[point_time [lindex $points end] arrival] - [point_time [lindex $points 0] arrival]}]
      foreach source $source_clock_pins {
        set reset_end [worst_end -from [get_pins $source] -to $reset_pin]
        if {$reset_end eq ""} continue
        set latency [point_time [lindex [get_property $reset_end points] 0] arrival]
        set bound [expr {$port_required - $latency - $to_port - $margin}]
        set key [list $source [get_full_name $reset_pin]]
        if {![dict exists $tightest $key] || $bound < [lindex [dict get $tightest $key] 0]} {
          dict set tightest $key [list $bound [get_full_name $port]]
        }
      }
    }
  }
  dict for {key entry} $tightest {
    lassign $key source reset_pin
    lassign $entry bound port
    set_max_delay $bound -ignore_clock_latency -from [get_pins $source] -to [get_pins $reset_pin]
    lappend bounds $key
    puts [format "Reset budget: %s to %s, %.3f ns (port %s)" $source $reset_pin $bound $port]
  }
  puts "Reset budget: [llength $bounds] bounds"
}

proc reset_budget::remove {} {
  variable bounds
  foreach bound $bounds {
    lassign $bound source reset_pin
    unset_path_exceptions -from [get_pins $source] -to [get_pins $reset_pin]
  }
  set bounds {}
}
