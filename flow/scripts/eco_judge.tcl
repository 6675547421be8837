# ============================================================================
# eco_judge.tcl  Timing, clock power and ECO verdict on a database
# ============================================================================

# Run by the flow's 'run' target with ECO_DB (a database in the results),
# ECO_MODE (func, shift or power) and ECO_FIGURES (the prefix of the figure
# files, which get the mode as their extension). ECO_SPEF names the prefix
# of the database's extraction; without it the global routes are estimated,
# or in the power mode the placement. The power mode times the functional
# constraints at the typical corner alone, as sign-off's power check does.
# With ECO_BASELINE, the prefix of the figures before a round, the
# functional run also gives the verdict on the round from every mode's
# figures, so the power and shift runs go first, and the power mode on
# placement estimates gives the early verdict on the repaired database.
set mode $::env(ECO_MODE)
if {$mode eq "power"} {
  set ::env(CORNERS) typ
  set corners {typ}
} else {
  set corners {slow fast}
}
package require json
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

set sdc [dict get [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE) \
  power $::env(FUNC_SDC_FILE)] $mode]
set ::clock_tree_built 1
set ::env(FREE_TEST_PINS) 0
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(ECO_SPEF)_$corner.spef]
  }
  set source $::env(ECO_SPEF)

  # Unused inputs and the tree builder's dummy loads drive no net, so they
  # are never extracted. Any other driver without parasitics means that the
  # extraction belongs to another database.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set missing {}
  foreach line [lrange [split $unannotated \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "ECO judge: [llength $missing] loaded drivers without parasitics in $::env(ECO_SPEF), such as [lrange $missing 0 4]"
  }
} elseif {$mode eq "power"} {
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------

# The clock network is OpenSTA's clock group, the cells that carry a clock
# on an output. ECO_ACTIVITY names the workload's activity as sign-off
# writes it (activity.tcl of its activity check); without it OpenSTA's
# default activity is used, and the figures of the two sides of a round
# must come from the same source.
if {$mode eq "power"} {
  if {[info exists ::env(ECO_ACTIVITY)] && $::env(ECO_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(ECO_ACTIVITY)
    set activity "workload activity $::env(ECO_ACTIVITY)"
  } else {
    set activity "OpenSTA default activity"
  }
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
  }

  report_power -digits 6
  sta::redirect_string_begin
  report_power -format json -digits 6
  set groups [json::json2dict [sta::redirect_string_end]]
  set clock_mw [expr {1000.0 * [dict get $groups Clock total]}]
  set total_mw [expr {1000.0 * [dict get $groups Total total]}]
  if {$clock_mw <= 0.0} {
    error "ECO judge: no clock network power in $::env(ECO_DB)"
  }
  puts [format "ECO judge: power, %s on %s: clock network %.3f mW of %.3f mW, typical corner, %s (%d of %d pins annotated)" \
    $::env(ECO_DB) $source $clock_mw $total_mw $activity $annotated $pins]
  set extension [expr {$source eq "placement estimates" ? "power_estimate" : "power"}]
  set channel [open $::env(ECO_FIGURES).$extension w]
  puts $channel [dict create clock_power_mw [format %.3f $clock_mw] power_mw [format %.3f $total_mw] \
    activity $activity parasitics $source]
  close $channel
  if {$extension eq "power" || ![info exists ::env(ECO_BASELINE)] || $::env(ECO_BASELINE) eq ""} {
    exit
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The early power verdict has no timing of its own
if {$mode ne "power"} {
  # sta::max_fanout_violation_count crashes in this build (signal 11 in
  # CheckFanouts), so fanout violators are counted from the report.
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout_report [sta::redirect_string_end]

  set figures [dict create \
    setup_wns   [sta::worst_slack -max -scene slow] \
    setup_tns   [sta::total_negative_slack -max -scene slow] \
    hold_wns    [sta::worst_slack -min -scene fast] \
    hold_count  [sta::endpoint_violation_count min] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [regexp -all {\(VIOLATED\)} $fanout_report]]

  # An unconstrained design reports an infinite slack
  foreach key {setup_wns setup_tns hold_wns} {
    set value [dict get $figures $key]
    if {![string is double -strict $value] || abs($value) > 1000.0} {
      error "ECO judge: $mode $key of $::env(ECO_DB) reads $value, so nothing was timed"
    }
    dict set figures $key [format %.3f $value]
  }

  set summary [format "setup WNS %s ns, TNS %s ns, hold WNS %s ns (%d endpoints), slew %d, capacitance %d, fanout %d" \
    {*}[dict values $figures]]
  puts "ECO judge: $mode, $::env(ECO_DB) on $source: $summary"
  report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scene fast -digits 3
  set channel [open $::env(ECO_FIGURES).$mode w]
  puts $channel $figures
  close $channel
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A class fails where sign-off would: setup or hold below zero in either
# mode, or any slew, capacitance or fanout violation. A round is kept when
# it opens no class and worsens no failing one, and it clears or improves a
# failing class. With no class failing before it, a round is kept only for
# a better setup WNS. A round that raises the clock network's power by more
# than 0.2 mW is kept only when it clears a failing class, or improves one
# with a rise of at most 1.0 mW. The bar of 0.2 mW keeps balancing cells
# that buy no failing class out of the layout. The 1.0 mW step leaves both
# grades far under their clock power goals (run 37: 18.50 mW against
# 28.2 mW at 150 MHz, 16.40 mW against 25.0 mW at 133 MHz); run 37's
# round, which it refused at +0.594 mW, had taken setup from -0.265 to
# -0.085 ns.
proc read_figures {prefix} {
  set figures {}
  foreach mode {func shift} {
    set channel [open $prefix.$mode]
    set values [read $channel]
    close $channel
    foreach key {setup_wns hold_wns hold_count slew capacitance fanout} {
      if {![dict exists $values $key]} { error "ECO judge: $key missing from $prefix.$mode" }
    }
    dict set figures $mode $values
  }
  return [dict create \
    setup       [expr {min([dict get $figures func setup_wns], [dict get $figures shift setup_wns])}] \
    hold        [expr {min([dict get $figures func hold_wns], [dict get $figures shift hold_wns])}] \
    slew        [expr {max([dict get $figures func slew], [dict get $figures shift slew])}] \
    capacitance [expr {max([dict get $figures func capacitance], [dict get $figures shift capacitance])}] \
    fanout      [expr {max([dict get $figures func fanout], [dict get $figures shift fanout])}]]
}

proc read_power {prefix {extension power}} {
  set channel [open $prefix.$extension]
  set values [read $channel]
  close $channel
  foreach key {clock_power_mw activity} {
    if {![dict exists $values $key]} { error "ECO judge: $key missing from $prefix.$extension" }
  }
  return $values
}

proc class_fails {class value} {
  expr {$class in {setup hold} ? $value < 0.0 : $value > 0}
}

proc class_better {class now before} {
  expr {$class in {setup hold} ? $now > $before : $now < $before}
}

# Early verdict on the repaired database, before its routing
#
# Both sides are estimated from the placement, so the unchanged nets cancel
# and the rise is that of the new and resized cells and the nets that they
# changed. The bar is the routed verdict's own 0.2 mW, with no margin,
# because the estimated rise has come within 0.006 mW of the extracted one:
# +0.789 against +0.785 mW on release 1.4's round (364 balancing cells) and
# +0.224 against +0.230 mW on the first build with spares (106 cells). A
# balancing cell's cost is its internal power and pin capacitance, which the
# wires barely change. A round is refused here only when no class fails
# before it, since a round that might clear a failing class is always
# routed and judged on its extraction.
if {$mode eq "power"} {
  set before [read_figures $::env(ECO_BASELINE)]
  set power_before [read_power $::env(ECO_BASELINE) power_estimate]
  set power_after  [read_power $::env(ECO_FIGURES) power_estimate]
  if {[dict get $power_before activity] ne [dict get $power_after activity]} {
    error "ECO judge: estimated clock power before and after the repair come from different activity"
  }
  set clock_before [dict get $power_before clock_power_mw]
  set clock_after  [dict get $power_after clock_power_mw]
  set rise [expr {$clock_after - $clock_before}]
  set failing {}
  foreach class {setup hold slew capacitance fanout} {
    if {[class_fails $class [dict get $before $class]]} { lappend failing $class }
  }
  if {![llength $failing] && $rise > 0.2} {
    puts [format "ECO judge: restore before routing, clock power up %.3f mW on placement estimates (%.3f to %.3f mW) with no class failing" \
      $rise $clock_before $clock_after]
  } else {
    puts [format "ECO judge: route, clock power %+.3f mW on placement estimates (%.3f to %.3f mW), failing classes: %s" \
      $rise $clock_before $clock_after [expr {[llength $failing] ? [join $failing {, }] : "none"}]]
  }
  exit
}

if {[info exists ::env(ECO_BASELINE)] && $::env(ECO_BASELINE) ne "" && $mode eq "func"} {
  set before [read_figures $::env(ECO_BASELINE)]
  set after  [read_figures $::env(ECO_FIGURES)]
  set power_before [read_power $::env(ECO_BASELINE)]
  set power_after  [read_power $::env(ECO_FIGURES)]
  if {[dict get $power_before activity] ne [dict get $power_after activity]} {
    error "ECO judge: clock power before and after the round come from different activity"
  }
  set clock_before [dict get $power_before clock_power_mw]
  set clock_after  [dict get $power_after clock_power_mw]
  puts [format "ECO judge: clock power %.3f mW before the round, %.3f mW after (%+.3f mW), %s" \
    $clock_before $clock_after [expr {$clock_after - $clock_before}] [dict get $power_after activity]]
  set reasons {}
  set gains {}
  set failing 0
  set cleared 0
  set improved 0
  foreach class {setup hold slew capacitance fanout} {
    set was [dict get $before $class]
    set now [dict get $after $class]
    if {[class_fails $class $was]} {
      incr failing
      if {![class_fails $class $now]} {
        lappend gains "$class cleared ($was to $now)"
        incr cleared
      } elseif {[class_better $class $now $was]} {
        lappend gains "$class improved ($was to $now)"
        incr improved
      } elseif {[class_better $class $was $now]} {
        lappend reasons "$class worse ($was to $now)"
      }
    } elseif {[class_fails $class $now]} {
      lappend reasons "$class opened ($was to $now)"
    }
  }
  set rise [expr {$clock_after - $clock_before}]
  if {$rise > 0.2 && !$cleared && !$improved} {
    lappend reasons [format "clock power up %.3f mW (%.3f to %.3f mW) with no class cleared or improved" \
      $rise $clock_before $clock_after]
  } elseif {$rise > 1.0 && !$cleared} {
    lappend reasons [format "clock power up %.3f mW (%.3f to %.3f mW), above 1.0 mW, with no class cleared" \
      $rise $clock_before $clock_after]
  }
  if {!$failing && ![llength $reasons]} {
    if {[class_better setup [dict get $after setup] [dict get $before setup]]} {
      lappend gains "setup margin ([dict get $before setup] to [dict get $after setup])"
    } else {
      lappend reasons "nothing failed and setup did not improve ([dict get $before setup] to [dict get $after setup])"
    }
  } elseif {![llength $gains] && ![llength $reasons]} {
    lappend reasons "no failing class improved"
  }

  if {[llength $reasons]} {
    puts "ECO judge: restore, [join $reasons {, }]"
  } else {
    puts "ECO judge: keep, [join $gains {, }]"
  }
}
