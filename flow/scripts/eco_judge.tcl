# ============================================================================
# eco_judge.tcl  Timing of one mode on a database, and the ECO verdict
# ============================================================================

# Run by the flow's 'run' target with ECO_DB (a database in the results),
# ECO_MODE (func or shift) and ECO_FIGURES (the prefix of the figure files,
# which get the mode as their extension). ECO_SPEF names the prefix of the
# database's extraction; without it the global routes are estimated. With
# ECO_BASELINE, the prefix of the figures before a round, the functional
# run also gives the verdict on the round from both modes' figures, so the
# shift run goes first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(ECO_MODE)
set sdc [dict get [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set ::clock_tree_built 1
set ::env(FREE_TEST_PINS) 0
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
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
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A class fails where sign-off would: setup or hold below zero in either
# mode, or any slew, capacitance or fanout violation. A round is kept when
# it opens no class and worsens no failing one, and it clears or improves a
# failing class. With no class failing before it, a round is kept only for
# a better setup WNS.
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

proc class_fails {class value} {
  expr {$class in {setup hold} ? $value < 0.0 : $value > 0}
}

proc class_better {class now before} {
  expr {$class in {setup hold} ? $now > $before : $now < $before}
}

if {[info exists ::env(ECO_BASELINE)] && $::env(ECO_BASELINE) ne "" && $mode eq "func"} {
  set before [read_figures $::env(ECO_BASELINE)]
  set after  [read_figures $::env(ECO_FIGURES)]
  set reasons {}
  set gains {}
  set failing 0
  foreach class {setup hold slew capacitance fanout} {
    set was [dict get $before $class]
    set now [dict get $after $class]
    if {[class_fails $class $was]} {
      incr failing
      if {![class_fails $class $now]} {
        lappend gains "$class cleared ($was to $now)"
      } elseif {[class_better $class $now $was]} {
        lappend gains "$class improved ($was to $now)"
      } elseif {[class_better $class $was $now]} {
        lappend reasons "$class worse ($was to $now)"
      }
    } elseif {[class_fails $class $now]} {
      lappend reasons "$class opened ($was to $now)"
    }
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
