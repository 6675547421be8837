# ============================================================================
# route.tcl  Revision 2's changed nets routed, every other wire kept
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 7_3_eco_repair.odb]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set log   [open [file join $::env(RESULTS_DIR) eco_route.log] w]

proc record {args} {
  puts $::log [join $args]
  flush $::log
  puts "ECO route: [join $args]"
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The nets whose pins changed, and the nets that an earlier round found in
# a routing violation beside them, which are routed again with them
set changed [dict create]
foreach list {eco_changed_nets.txt eco_released_nets.txt} {
  set path [file join $::env(RESULTS_DIR) $list]
  if {![file exists $path]} continue
  set file [open $path]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set changed $name 1 }
  }
  close $file
}

# A held wire on Metal1 or Metal2 over a new cell's pin would leave the pin
# without access, so the nets of such wires are routed again too
set pins [dict create]
set file [open [file join $::env(RESULTS_DIR) eco_new_cells.txt]]
foreach name [split [read $file] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set window [list [expr {$x - 600}] [expr {$y - 600}] [expr {$x + 600}] [expr {$y + 600}]]
    for {set bx [expr {([lindex $window 0]) / 10000}]} {$bx <= [lindex $window 2] / 10000} {incr bx} {
      for {set by [expr {([lindex $window 1]) / 10000}]} {$by <= [lindex $window 3] / 10000} {incr by} {
        dict lappend pins $bx,$by $window
      }
    }
  }
}
close $file
set lower_layers {Metal1 Metal2}
set cleared 0

# The detailed router routes every regular net again, also in a session of
# its own. Every net whose pins did not change is therefore held for the
# routing as a special net, with its wires copied as special wires, which the
# router only avoids. The router takes their own wires out of this database,
# so the merge step (eco/merge.tcl) puts the routed nets into the repaired
# database, which keeps them.
set layers_by_number [dict create]
foreach layer [[ord::get_db_tech] getLayers] { dict set layers_by_number [$layer getNumber] $layer }
set patches 0
set unread_patches 0
set held {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire eq "NULL"} continue

  # The wire's shapes, and whether one lies over a new cell's pin
  set shapes {}
  set near 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set point [$shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
        set layer [[$via getBottomLayer] getName]
      } else {
        lappend shapes [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer [[$box getTechLayer] getName]
      }
      if {$near || $layer ni $lower_layers} continue
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      for {set bx [expr {$x1 / 10000}]} {!$near && $bx <= $x2 / 10000} {incr bx} {
        for {set by [expr {$y1 / 10000}]} {!$near && $by <= $y2 / 10000} {incr by} {
          if {![dict exists $pins $bx,$by]} continue
          foreach window [dict get $pins $bx,$by] {
            lassign $window wx1 wy1 wx2 wy2
            if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} continue
            set near 1
            break
          }
        }
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy $wire
    dict set changed [$net getName] 1
    incr cleared
    continue
  }

  # The router's patches (a rectangle on the path's layer, relative to the
  # path's last point) are not shapes of the path iterator, so they are read
  # from the wire's codes: a path code carries its layer number, the X and Y
  # codes the point, and a rectangle code with three operands the offsets
  set layer ""
  set x 0
  set y 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    set value [$wire getData $index]
    switch -- $code {
      0 { set layer [dict get $layers_by_number $value] }
      2 { set layer "" }
      4 { set x $value }
      5 { set y $value }
      7 - 8 { set layer "" }
      14 {
        if {$layer eq ""} { incr unread_patches; continue }
        set x1 [expr {$x + $value}]
        set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
        set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
        set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
        lappend shapes [list wire $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                         [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        incr patches
        incr index 3
      }
    }
  }

  # Held: its shapes as special wires
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
    }
    incr boxes
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
record cleared_over_pins $cleared
record held_nets [llength $held] shapes $boxes patches $patches unread_patches $unread_patches
record routed_nets [dict size $changed]

# The router writes access points for every pin, and stops on a pin of a
# held net that still has the ones of the base route (signal 11 in
# dbITerm::setAccessPoint). Every pin's preferred access points are taken
# off first.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_HOOKS) global_route.tcl]
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_rev2.rpt]

# Antenna diodes on the global routes go in ahead of detailed routing, with
# every other cell locked, so that their pins are routed with the rest
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_antennas -ratio_margin 30

# A diode that finds no free site beside its pin is taken out again, and
# the last round's repair after detailed routing covers its net
if {[catch {detailed_placement} message]} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  record antenna_diodes_not_placed $removed $message
}
foreach inst $locked { $inst setPlacementStatus PLACED }

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 7_eco_drc.rpt] \
  -or_seed $::env(OR_SEED) -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} { lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) }
detailed_route {*}$route_args
set antennas [check_antennas]
record antenna_violations $antennas

# Held nets with a wire within 2 um of a violation are released for the next
# round, so the router can move both sides
proc read_violations {report} {
  set windows {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend windows [list [expr {int(($x1 - 2) * 1000)}] [expr {int(($y1 - 2) * 1000)}] \
                            [expr {int(($x2 + 2) * 1000)}] [expr {int(($y2 + 2) * 1000)}]]
    }
  }
  close $file
  return $windows
}

proc release_near {windows} {
  global held changed
  set grid [dict create]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {$x1 / 10000}]} {$bx <= $x2 / 10000} {incr bx} {
      for {set by [expr {$y1 / 10000}]} {$by <= $y2 / 10000} {incr by} {
        dict lappend grid $bx,$by $window
      }
    }
  }
  set release {}
  foreach net $held {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set near 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        for {set bx [expr {$x1 / 10000}]} {!$near && $bx <= $x2 / 10000} {incr bx} {
          for {set by [expr {$y1 / 10000}]} {!$near && $by <= $y2 / 10000} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach window [dict get $grid $bx,$by] {
              lassign $window wx1 wy1 wx2 wy2
              if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} continue
              set near 1
              break
            }
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} { lappend release [$net getName] }
  }
  return $release
}

set report [file join $::env(REPORTS_DIR) 7_eco_drc.rpt]
set windows [expr {[file exists $report] ? [read_violations $report] : {}}]
set violations [llength $windows]

# Antenna diodes go in with every other cell locked, and only their nets are
# routed again, in this session's incremental mode. It is done once the
# route has no violation, or in the last round, because a diode's pin can
# lie under a held wire.
if {$antennas > 0 && ($violations == 0 || [info exists ::env(ECO_ROUTE_LAST)])} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin 30
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_route {*}$route_args
  set antennas [check_antennas]
  record antenna_violations_after_repair $antennas
  set windows [read_violations $report]
  set violations [llength $windows]
}

set release [release_near $windows]
record drc_violations $violations released [llength $release]
if {$violations > 0 || $antennas > 0} {
  set file [open [file join $::env(RESULTS_DIR) eco_released_nets.txt] a]
  foreach name $release { puts $file $name }
  close $file
  if {![info exists ::env(ECO_ROUTE_LAST)]} {
    error "ECO route: $violations routing violations, $antennas antenna violations; [llength $release] held nets released for the next round"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The router has taken the held nets' own wires out of this database, so it
# only carries the routed nets to the merge step (eco/merge.tcl)
set file [open [file join $::env(RESULTS_DIR) eco_routed_nets.txt] w]
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file
write_db [file join $::env(RESULTS_DIR) 7_4_eco_route.odb]
record database 7_4_eco_route.odb
close $log
