# ============================================================================
# fanout.tcl  Nets split to the Liberty fanout limit
# ============================================================================

# Antenna repair puts diodes on a net with no regard to its fanout, and
# every diode pin is one more load against the Liberty limit, as sign-off
# counts it. These procedures find the nets above the limit and split them.
# A signal net keeps its loads nearest to the driver, and the farthest ones,
# diodes among them, move behind a new buffer at their centre, so that the
# diodes stay on the wire that they protect. A clock net is split by the
# tree's own twin copies (flow/scripts/clock_balance.tcl), which keep the
# stage count.
source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval fanout {
  variable buffer sg13g2_buf_4
}

# Input pins, diodes included, and output ports
proc fanout::load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

# Nets of both clock trees, from the ports through the clock cells
proc fanout::tree_names {} {
  set names [dict create]
  foreach net [clock_balance::tree_nets] { dict set names [$net getName] 1 }
  return $names
}

# Nets above the limit, each printed with its load count
proc fanout::report {limit stage} {
  set tree [tree_names]
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set count [load_count $net]
    if {$count <= $limit} continue
    lappend over $net
    puts [format "Fanout %s: %s drives %d loads (%s)" $stage [$net getName] $count \
      [expr {[dict exists $tree [$net getName]] ? "clock tree" : "signal"}]]
  }
  puts [format "Fanout %s: %d nets above %d loads" $stage [llength $over] $limit]
  return $over
}

proc fanout::pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fanout::split_net {net limit} {
  variable buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Driver pin, or the input port
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_xy $driver] x0 y0
  } else {
    lassign [pin_xy [lindex [$net getBTerms] 0]] x0 y0
  }

  # Loads by distance from the driver, farthest first
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  set loads [lsort -integer -decreasing -index 0 $loads]

  # Each buffer takes up to the limit and is one load itself
  set total [load_count $net]
  while {$total > $limit} {
    set take [expr {min($limit, $total - $limit + 1)}]
    set group [lrange $loads 0 [expr {$take - 1}]]
    set loads [lrange $loads $take end]
    set take [llength $group]
    if {$take < 2} {
      error "Fanout: [$net getName] has too few cell loads left to split"
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach entry $group {
      lassign $entry distance iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    # The net's name must differ from every instance name, since a SPEF
    # reader takes a net node (name:index) that matches an instance for that
    # instance's pin and drops the net's parasitics
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name fanout_split \
      -net_name fanout_split_net -location [list [expr {$sx / $take / $dbu}] [expr {$sy / $take / $dbu}]]]
    puts "Fanout split: [$net getName] gives $take loads to [get_full_name $inst]"
    set total [expr {$total - $take + 1}]
  }
}

# Splits every net above the limit and returns their number. New and moved
# cells are left PLACED for the caller's legalization. A copy of a clock
# cell loads the net above it, which the caller's next count finds.
proc fanout::split {limit over} {
  if {$limit < 2} { error "Fanout: no split meets a limit of $limit" }
  set tree [tree_names]
  set clock 0
  foreach net $over {
    if {[dict exists $tree [$net getName]]} {
      incr clock
    } else {
      split_net $net $limit
    }
  }
  if {$clock} {
    clock_balance::split_fanout $limit
  }
  global_connect
  return [llength $over]
}
