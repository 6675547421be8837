# ============================================================================
# eco_judge.tcl  Extracted timing of an ECO round's result
# ============================================================================

# Run by the flow's 'run' target with ECO_DB (a database in the results),
# ECO_SPEF (the prefix of its extraction) and ECO_FIGURES (the file the
# figures are written to). With ECO_BASELINE, the figures of the database
# before the round, it also gives the verdict on the round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(ECO_SPEF)_$corner.spef]
}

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
    error "ECO judge: $key of $::env(ECO_DB) reads $value, so nothing was timed"
  }
  dict set figures $key [format %.3f $value]
}

set summary [format "setup WNS %s ns, TNS %s ns, hold WNS %s ns (%d endpoints), slew %d, capacitance %d, fanout %d" \
  {*}[dict values $figures]]
puts "ECO judge: $::env(ECO_DB) on $::env(ECO_SPEF): $summary"
set channel [open $::env(ECO_FIGURES) w]
puts $channel $figures
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The round is kept only if it improved something (setup WNS, or a count
# of hold, slew, capacitance or fanout violations) and made nothing worse:
# no setup WNS lower than before while negative, no new hold miss and no
# added violation.
if {[info exists ::env(ECO_BASELINE)]} {
  set channel [open $::env(ECO_BASELINE)]
  set baseline [read $channel]
  close $channel
  foreach key [dict keys $figures] {
    if {![dict exists $baseline $key]} {
      error "ECO judge: $key missing from $::env(ECO_BASELINE)"
    }
  }

  set reasons {}
  set gains 0
  set setup_now    [dict get $figures setup_wns]
  set setup_before [dict get $baseline setup_wns]
  if {$setup_now > $setup_before} {
    incr gains
  } elseif {$setup_now < $setup_before && $setup_now < 0.0} {
    lappend reasons "setup WNS $setup_now against $setup_before ns"
  }
  if {[dict get $figures hold_wns] < min(0.0, [dict get $baseline hold_wns])} {
    lappend reasons "hold WNS [dict get $figures hold_wns] against [dict get $baseline hold_wns] ns"
  }
  foreach key {hold_count slew capacitance fanout} {
    if {[dict get $figures $key] > [dict get $baseline $key]} {
      lappend reasons "$key violations [dict get $figures $key] against [dict get $baseline $key]"
    } elseif {[dict get $figures $key] < [dict get $baseline $key]} {
      incr gains
    }
  }
  if {!$gains && ![llength $reasons]} {
    lappend reasons "nothing improved (setup WNS $setup_now against $setup_before ns)"
  }

  if {[llength $reasons]} {
    puts "ECO judge: restore, [join $reasons {, }]"
  } else {
    puts "ECO judge: keep, setup WNS $setup_before to $setup_now ns"
  }
}
