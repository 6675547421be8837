# ============================================================================
# power_recovery.tcl  Smaller drive strengths for combinational cells with
#                     setup slack to spare
# ============================================================================

# The rest of the block's power (everything but the clock network) is a
# goal of its own (doc/plan.rst, section 17.7). Repair leaves many buffers
# and gates one or more sizes above what their paths need: on run 44's
# final database 1,298 buf_4, 298 buf_8 and 1,750 nand2_2 among them.
# OpenROAD's repair_timing -recover_power stopped with a segmentation
# fault on that database twice, so this script does the one move that it
# needs by itself: a cell steps down one size of its own family when every
# path through it and through the drivers of its inputs has more setup
# slack than MIN_SLACK, every net on its pins is short (at most MAX_LOAD)
# and its load stays well inside the smaller cell's limits. Cells are
# changed in place (replace_cell), so a smaller cell stays inside the
# larger one's outline, but its pins move, and the nets on them are routed
# again with every other wire held. Some of those take a detour: in the
# first trial on run 44's routed database the output net of a buf_2 made
# buf_1 grew from 0.079 to 0.190 pF, and the path through it fell from
# +0.808 to -0.235 ns. Hence the short nets, and the slack of the nets
# into the cell, which other paths share.
#
# No cell steps down that loads a net of a hold path with less than
# HOLD_MARGIN + 0.1 ns of slack. After the step-down, a changed cell goes
# back to its size when a path through it has less setup slack than
# KEEP_SLACK, or a driver of its inputs less hold slack than HOLD_MARGIN
# in the command corner, until none does. The caller holds the test pins
# as in the repair (flow/scripts/test_pins.tcl). Cells of the clock
# network, cells in the cone of an asynchronous reset pin (the shift
# mode's worst paths), cells that drive a macro, spares and cells on no
# timed path keep their size.
#
# Usage, in a session with the design, its parasitics and its constraints:
#   source power_recovery.tcl
#   power_recovery::run MIN_SLACK KEEP_SLACK HOLD_MARGIN ?MAX_LOAD? ?LOAD_SHARE? ?MAX_SLEW?
# It returns the names of the cells that it changed and prints one summary
# line that starts with "Power recovery:".

namespace eval power_recovery {
  # Families that step down: combinational cells only. Flip-flops, latches
  # and clock gates keep their size, and so do the clock network's cells
  # (left out below).
  variable skip_pattern {sdf|dff|dll|dlh|lgcp|slgcp|tie|antenna|fill|decap|dlygate}

  # The next smaller size of a master's own family that the library has
  # and the flow may use, or "" when there is none.
  proc smaller {master_name} {
    variable skip_pattern
    if {[regexp $skip_pattern $master_name]} { return "" }
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> family size]} { return "" }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells -quiet ${family}_*] {
      set name [get_name $cell]
      if {![regexp {_([0-9]+)$} $name -> other]} continue
      if {[string range $name 0 end-[string length $other]] ne "${family}_"} continue
      if {$other >= $size || $other <= $best_size} continue
      if {[dont_use $name]} continue
      set best $name
      set best_size $other
    }
    return $best
  }

  proc dont_use {name} {
    if {![info exists ::env(DONT_USE_CELLS)]} { return 0 }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { return 1 }
    }
    return 0
  }

  proc output_pins {inst} {
    get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"
  }

  # Worst setup slack over every pin of a cell, or "" when a pin is on no
  # timed path
  proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { return "" }
      set worst [expr {min($worst, $slack)}]
    }
    expr {$worst == 1e30 ? "" : $worst}
  }

  # Worst setup slack and largest load (pF) over the nets into a cell's
  # inputs. A changed cell's input nets are routed again with the rest
  # held, so they must be short and off the critical paths as well.
  proc input_nets {inst} {
    set worst 1e30
    set load 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set slack [get_property $driver slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        set worst [expr {min($worst, $slack)}]
        set load [expr {max($load, [load_of $driver])}]
      }
    }
    list $worst $load
  }

  # A net's load in pF, pins and wire, in the command scene
  proc load_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} { return 0.0 }
    expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12}
  }

  # The kit's capacitance limit of a combinational output is 0.3 pF for
  # each unit of drive that the name gives (sg13g2_buf_2: 0.6 pF).
  proc max_cap {name} {
    regexp {_([0-9]+)$} $name -> size
    expr {0.3 * $size}
  }

  # Worst hold slack at the drivers of a cell's inputs: a smaller input
  # speeds its net up, for every load of the driver.
  proc input_hold_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set slack [get_property $driver slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        set worst [expr {min($worst, $slack)}]
      }
    }
    return $worst
  }

  # The cells of every path into an asynchronous reset pin, traced through
  # all arcs, test-mode ones included. In the functional mode these paths
  # start at the reset synchronizers and have slack to spare, but in the
  # shift mode the same buffers carry the reset port straight to the pins,
  # the shift mode's worst path (run 44: +0.455 ns).
  proc reset_cone {} {
    set cone [dict create]
    set pins [get_pins -quiet -hierarchical */RESET_B]
    if {![llength $pins]} { error "Power recovery: no RESET_B pin found" }
    foreach cell [get_fanin -to $pins -only_cells -flat -trace_arcs all] {
      dict set cone [get_full_name $cell] 1
    }
    return $cone
  }

  # Nets on hold paths with less than LIMIT of slack in any corner, read
  # before any change. A smaller input speeds its net up a little, so no
  # cell on these nets steps down. (The pins' slack_min property reads the
  # command corner alone, and path objects found after replace_cell
  # stopped OpenSTA on an assertion, so the hold side is settled here.)
  proc hold_nets {limit} {
    set nets [dict create]
    set paths [find_timing_paths -path_delay min -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach path $paths {
      foreach point [get_property $path points] {
        if {$point in {"" NULL}} continue
        set pin [get_property $point pin]
        if {$pin in {"" NULL}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} { dict set nets [get_full_name $net] 1 }
      }
    }
    return $nets
  }

  proc on_hold_nets {inst nets} {
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [dict exists $nets [get_full_name $net]]} { return 1 }
    }
    return 0
  }

  # A changed cell's output may not slow any of its loads beyond MAX_SLEW
  proc loads_slow {inst max_slew} {
    foreach pin [output_pins $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load slew_max] > $max_slew} { return 1 }
      }
    }
    return 0
  }

  # True when a pin of the cell carries a clock. Clock buffers that feed a
  # clock gate have data slack (the gate's enable check), so slack alone
  # does not keep them out.
  proc on_clock {inst} {
    foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
      if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
  }

  # True when a cell's output net reaches a macro's pin
  proc drives_macro {inst} {
    foreach pin [output_pins $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
        if {[$master isBlock]} { return 1 }
      }
    }
    return 0
  }

  proc run {min_slack keep_slack hold_margin {max_load 0.05} {load_share 0.4} {max_slew 0.6}} {
    set block [ord::get_db_block]
    set changed [dict create]
    set considered 0
    set refused_load 0
    set cone [reset_cone]
    set refused_reset 0
    set refused_clock 0
    set refused_long 0
    set near_hold [hold_nets [expr {$hold_margin + 0.1}]]
    set refused_hold 0
    # Candidates, from the timing before any change
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      if {[$inst getPlacementStatus] ni {PLACED}} continue
      set name [$inst getName]
      if {[string match spare_* $name]} continue
      set master [[$inst getMaster] getName]
      set target [smaller $master]
      if {$target eq ""} continue
      incr considered
      if {[string match clock_* $name] || [on_clock $name]} { incr refused_clock; continue }
      if {[dict exists $cone $name]} { incr refused_reset; continue }
      if {[drives_macro $name]} continue
      if {[on_hold_nets $name $near_hold]} { incr refused_hold; continue }
      set slack [cell_slack $name]
      if {$slack eq "" || $slack < $min_slack} continue
      lassign [input_nets $name] input_slack input_load
      if {$input_slack < $min_slack} continue
      set long 0
      foreach pin [output_pins $name] {
        if {[load_of $pin] > $max_load} { set long 1 }
      }
      if {$long || $input_load > $max_load} { incr refused_long; continue }
      lappend candidates [list $name $master $target $slack]
    }
    # Step down, then undo any that load the smaller cell too much or slow
    # its output beyond MAX_SLEW
    foreach candidate $candidates {
      lassign $candidate name master target slack
      set lib_cell [lindex [get_lib_cells */$target] 0]
      set ok 1
      foreach pin [output_pins $name] {
        if {[load_of $pin] > $load_share * [max_cap $target]} { set ok 0 }
      }
      if {!$ok} { incr refused_load; continue }
      replace_cell [get_cells $name] $lib_cell
      dict set changed $name $master
    }
    set refused_slew 0
    foreach name [dict keys $changed] {
      if {[loads_slow $name $max_slew]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $changed $name]] 0]
        dict unset changed $name
        incr refused_slew
      }
    }
    # Give back every changed cell through which a path now has less setup
    # slack than KEEP_SLACK, or whose input drivers have less hold slack
    # than HOLD_MARGIN, until none does. Slacks are read at the pins: path
    # objects found after replace_cell stopped OpenSTA on an assertion.
    set given_back 0
    for {set round 0} {$round < 20} {incr round} {
      set back {}
      foreach name [dict keys $changed] {
        set slack [cell_slack $name]
        if {$slack eq "" || $slack < $keep_slack || [input_hold_slack $name] < $hold_margin} {
          lappend back $name
        }
      }
      if {![llength $back]} break
      foreach name $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $changed $name]] 0]
        dict unset changed $name
        incr given_back
      }
    }
    if {$round == 20} {
      # Never reached on run 44's database (one round); should it be, the
      # step-down is undone whole rather than left half checked.
      foreach name [dict keys $changed] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $changed $name]] 0]
      }
      puts "Power recovery: paths below the bars after 20 rounds, every step-down undone"
      set changed [dict create]
    }
    puts [format "Power recovery: %d cells stepped down of %d with a smaller size (%d on the clock network, %d in the reset cone and %d on nets of hold paths within %.2f ns left out, %d with a net above %.3f pF, %d candidates with %.2f ns of slack, %d refused for load, %d for slew, %d given back in %d rounds)" \
      [dict size $changed] $considered $refused_clock $refused_reset $refused_hold [expr {$hold_margin + 0.1}] $refused_long $max_load [llength $candidates] $min_slack $refused_load $refused_slew $given_back $round]
    return [dict keys $changed]
  }
}
