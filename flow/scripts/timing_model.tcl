# ============================================================================
# timing_model.tcl  Block timing model of one corner
# ============================================================================

# Usage: MODEL=nominal|ocv CORNER=slow LIBRARIES=file DB= SPEF= SDC= WORK=dir \
#        OUT=model.lib FIGURES=file RESET_PORTS="ports" \
#        openroad -exit flow/scripts/timing_model.tcl

# The nominal model gives the view its delay arcs. write_timing_model
# ignores set_timing_derate, so the ocv model puts the constraints' 5% into
# the libraries instead: late delays from copies 5% up, early ones from
# copies 5% down. scripts/liberty_merge.py takes only its check arcs. The
# nominal session also writes FIGURES, the clock insertion delays and reset
# arcs that the view takes in place of the writer's.
set model   $::env(MODEL)
set corner  $::env(CORNER)
set work    $::env(WORK)
set scripts [file normalize [file join [file dirname [info script]] .. .. scripts]]
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libraries {}
set listing [open $::env(LIBRARIES)]
while {[gets $listing line] >= 0} {
  if {[regexp "^[string toupper $corner]_LIB_FILES:\\s*(.*)$" $line -> files]} {
    set libraries $files
  }
}
close $listing
if {[llength $libraries] == 0} { error "no [string toupper $corner]_LIB_FILES in $::env(LIBRARIES)" }

foreach library $libraries {
  if {$model eq "nominal"} {
    read_liberty $library
    continue
  }
  set stem [file rootname [file tail $library]]
  exec python3 [file join $scripts liberty_scale.py] $library [file join $work ${stem}_late.lib] 1.05
  exec python3 [file join $scripts liberty_scale.py] $library [file join $work ${stem}_early.lib] 0.95
  read_liberty -max [file join $work ${stem}_late.lib]
  read_liberty -min [file join $work ${stem}_early.lib]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $::env(DB)
read_spef $::env(SPEF)

# The model writer counts a clock port's driving cell into every arc, and
# the chip puts its own driver in front of the pin again. The constraints
# are read without set_driving_cell, so that the arcs start at the pin.
set file [open $::env(SDC)]
set text [read $file]
close $file
set kept {}
set drivers {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    lappend drivers $command
  } else {
    append kept $command
  }
  set command ""
}
set constraints [file join $work constraints.sdc]
set file [open $constraints w]
puts -nonewline $file $kept
close $file

set ::clock_tree_built 1
read_sdc $constraints
if {$model eq "ocv"} { unset_timing_derate }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)
if {$model ne "nominal"} { exit }

# ----------------------------------------------------------------------------
# Figures for the view, under the block's own constraints
# ----------------------------------------------------------------------------

# The drivers go back in, and the test pins are held low as in
# functional mode
foreach command $drivers { eval $command }
set_case_analysis 0 [get_ports {scan_en test_mode}]
source /opt/signoff/sdc.tcl
set figures [open $::env(FIGURES) w]

# The port budgets count from the clock arrival at a reference register,
# the one nearest the mean (at_mean_arrival). The writer's clock tree paths
# are the earliest and latest of all sinks instead, whose midpoint follows
# the tree's two outliers. The view's insertion delay is the reference's own
# latency, midway between its early and late arrival as the budgets take it.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  set latencies {}
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    set edge_time [sta::time_sta_ui [[sta::find_clock $name] time $edge]]
    lappend latencies $edge [format %.5f [expr {($early + $late) / 2.0 - $edge_time}]]
  }
  set line "insertion $name $latencies [get_full_name $pin]"
  puts $figures $line
  puts $line
}

# Reset ports are bounded only by a maximum delay from the pin, without
# clock latency: to the synchronizer's first stage in functional mode, and
# straight to the register clears with test_mode high. Each arc is that
# delay plus the setup or recovery time, late derated, so that a chip that
# leaves the latency out as well times exactly the paths the block signs
# off. The two modes give two arcs, each conditional on test_mode.
sta::set_recovery_removal_checks_enabled 1
foreach test_mode {0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  if {$test_mode} { unset_case_analysis [get_ports scan_en] }
  foreach port $::env(RESET_PORTS) {
    set worst [dict create]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay] || [$path_end target_clk] eq "NULL"} continue
        set clock [get_name [$path_end target_clk]]
        set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] + [$path_end margin]}]]
        if {![dict exists $worst $clock $edge] || $delay > [dict get $worst $clock $edge]} {
          dict set worst $clock $edge $delay
        }
      }
    }
    if {[dict size $worst] == 0} { error "no maximum delay path from $port to a register with test_mode $test_mode" }
    dict for {clock edges} $worst {
      set values {}
      foreach edge {rise fall} {
        set value -
        if {[dict exists $edges $edge]} { set value [format %.5f [dict get $edges $edge]] }
        lappend values $edge $value
      }
      set line "reset $port $clock test_mode=$test_mode $values"
      puts $figures $line
      puts $line
    }
  }
}
close $figures
