# ============================================================================
# macro_registers.tcl  SRAM data registers placed at the macro pins
# ============================================================================

# At 6.666 ns a macro's clock-to-output leaves its read register 0.2 to
# 0.6 ns for wire and clock offset, so every register that captures read
# data stands at its pin. The write port of a delay bank gets the same
# treatment for its address, enable and data registers. The registers are
# found from the macro pins through the timing graph and placed on free
# sites near those pins. They stay movable, because repair upsizes some of
# them, and a fixed register that grows overlaps its fixed neighbour (trial C
# of release 1.7 stopped so at global route, DPL-0033); legalization then
# moves them by a site or two.

namespace eval macro_registers {
  # Rows searched above and below a register's target, in um
  variable reach 60.0
}

# Instances that the timing graph takes for registers, macros left out, by
# their full names
proc macro_registers::register_cells {} {
  set cells [dict create]
  foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set cells [get_full_name $cell] $cell
  }
  return $cells
}

# Read registers of one macro: register name and the read-data pins that
# reach it, for ports A and B alike
proc macro_registers::read_registers {macro registers} {
  set found [dict create]
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {![regexp {^[AB]_DOUT\[} [get_property $pin lib_pin_name]]} continue
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $registers $cell]} { dict lappend found $cell $pin }
    }
  }
  return $found
}

# Port A only writes (a delay bank) where none of its read-data pins has a
# load. The traceback banks read on both ports.
proc macro_registers::write_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}

# Registers that launch into port A's address, enable and data pins
proc macro_registers::write_registers {macro registers} {
  set found [dict create]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {^A_(ADDR|DIN|MEN)} [get_property $pin lib_pin_name]]} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq ""} continue
      set cell [get_full_name $cell]
      if {[dict exists $registers $cell]} { dict lappend found $cell $pin }
    }
  }
  return $found
}

proc macro_registers::pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from a register's centre to the farthest of its
# macro pins
proc macro_registers::reach_of {inst pins} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach pin $pins {
    lassign [pin_point $pin] px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  return [expr {$far / double([[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Each row piece with its taken intervals (dbu). Blockages of either kind,
# macro halos among them, and fixed cells count as taken.
proc macro_registers::free_rows {} {
  set block [ord::get_db_block]
  set taken {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set intervals {}
    foreach area $taken {
      lassign $area x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend intervals [list $x1 $x2]
      }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] $intervals]
  }
  return $rows
}

# Nearest site of a row piece to x where a cell of the given width fits,
# or nothing
proc macro_registers::nearest_site {row x width} {
  lassign $row - lx - ux - site intervals
  set snap [expr {$lx + round(double($x - $lx) / $site) * $site}]
  set candidates [list $snap]
  foreach interval $intervals {
    lassign $interval a b
    lappend candidates [expr {$lx + int(ceil(double($b - $lx) / $site)) * $site}]
    lappend candidates [expr {$lx + int(floor(double($a - $width - $lx) / $site)) * $site}]
  }
  set best ""
  foreach candidate $candidates {
    if {$candidate < $lx || $candidate + $width > $ux} continue
    set free 1
    foreach interval $intervals {
      lassign $interval a b
      if {$candidate < $b && $candidate + $width > $a} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($candidate - $snap) < abs($best - $snap))} { set best $candidate }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Puts every read register at its pin and every write register of a delay
# bank at the centre of the pins that it drives, on the nearest free site,
# and fixes it there. Returns the number of registers placed.
proc macro_registers::place {} {
  variable reach
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set registers [register_cells]

  set pins [dict create]
  set kinds [dict create]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    dict for {cell found} [read_registers $macro $registers] {
      dict lappend pins $cell {*}$found
      dict set kinds $cell read
    }
    if {![write_only [sta::sta_to_db_inst $macro]]} continue
    dict for {cell found} [write_registers $macro $registers] {
      dict lappend pins $cell {*}$found
      if {![dict exists $kinds $cell]} { dict set kinds $cell write }
    }
  }

  # Targets first, and the distances before the move. Read registers go
  # first, by macro edge and pin position, so that each bank's bits keep
  # their order along its edge.
  set order {}
  set before [dict create read {} write {}]
  dict for {cell found} $pins {
    set sx 0
    set sy 0
    foreach pin $found {
      lassign [pin_point $pin] x y
      incr sx $x
      incr sy $y
    }
    set kind [dict get $kinds $cell]
    lappend order [list [expr {$kind eq "read" ? 0 : 1}] [expr {$sy / [llength $found]}] [expr {$sx / [llength $found]}] $cell]
    dict lappend before $kind [reach_of [sta::sta_to_db_inst [dict get $registers $cell]] $found]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]]

  # A register fixed by an earlier run gives its site up first
  dict for {cell found} $pins {
    [sta::sta_to_db_inst [dict get $registers $cell]] setPlacementStatus PLACED
  }
  set rows [free_rows]
  set reach_dbu [expr {round($reach * $dbu)}]
  set unplaced {}
  foreach entry $order {
    lassign $entry - ty tx cell
    set inst [sta::sta_to_db_inst [dict get $registers $cell]]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    set index 0
    foreach row $rows {
      lassign $row - lx ly ux uy
      set cy [expr {($ly + $uy) / 2}]
      if {abs($cy - $ty) <= $reach_dbu && $ux - $lx >= $width} {
        set x [nearest_site $row [expr {$tx - $width / 2}] $width]
        if {$x ne ""} {
          set cost [expr {abs($x + $width / 2 - $tx) + abs($cy - $ty)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $index $x]
            set best_cost $cost
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      lappend unplaced $cell
      continue
    }
    lassign $best index x
    set row [lindex $rows $index]
    lassign $row db_row lx ly ux uy site intervals
    $inst setOrient [$db_row getOrient]
    $inst setLocation $x $ly
    $inst setPlacementStatus PLACED
    lappend intervals [list $x [expr {$x + $width}]]
    lset rows $index [list $db_row $lx $ly $ux $uy $site $intervals]
  }
  if {[llength $unplaced]} {
    utl::error FLW 903 "no free site within $reach um for [llength $unplaced] macro registers: [lrange $unplaced 0 4]"
  }

  # Distances after the move
  set after [dict create read {} write {}]
  dict for {cell found} $pins {
    dict lappend after [dict get $kinds $cell] [reach_of [sta::sta_to_db_inst [dict get $registers $cell]] $found]
  }
  foreach kind {read write} {
    set was [dict get $before $kind]
    set now [dict get $after $kind]
    if {![llength $now]} continue
    puts [format "Macro registers: %d %s registers, pin distance mean %.1f um, largest %.1f um (before %.1f and %.1f um)" \
      [llength $now] $kind [expr {[tcl::mathop::+ {*}$now] / [llength $now]}] [tcl::mathfunc::max {*}$now] \
      [expr {[tcl::mathop::+ {*}$was] / [llength $was]}] [tcl::mathfunc::max {*}$was]]
  }
  return [dict size $pins]
}
