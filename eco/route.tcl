# ============================================================================
# route.tcl  An ECO's changed nets routed, every other wire kept
# ============================================================================

# ECO_REPAIR_DB and ECO_ROUTE_DB name the repaired database and this step's
# result in the results folder, by default revision 2's
set repair_db 7_3_eco_repair.odb
set route_db  7_4_eco_route.odb
if {[info exists ::env(ECO_REPAIR_DB)]} { set repair_db $::env(ECO_REPAIR_DB) }
if {[info exists ::env(ECO_ROUTE_DB)]}  { set route_db $::env(ECO_ROUTE_DB) }

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $repair_db]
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

# A metal-only change (ECO_METAL_ONLY) adds no cell: antenna violations
# take jumpers or free spare diodes, and a clock net is never released
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]

# Spare diodes that an earlier round joined to a net, with their tie nets
set joined [file join $::env(RESULTS_DIR) eco_spare_diodes.txt]
if {[file exists $joined]} {
  set file [open $joined]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 3} continue
    lassign $line diode_name net_name tie_name
    set iterm [[$block findInst $diode_name] findITerm A]
    [$iterm getInst] setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    [$block findNet $tie_name] setDoNotTouch 1
    dict set changed $net_name 1
    dict set changed $tie_name 1
  }
  close $file
}

# A held wire on Metal1 or Metal2 over a new cell's pin would leave the pin
# without access, so the nets of such wires are routed again too. A
# metal-only change has no new cell, and its spares' pins kept the access
# of their tie nets.
set pins [dict create]
set new_cells [file join $::env(RESULTS_DIR) eco_new_cells.txt]
set file [open [expr {[file exists $new_cells] ? $new_cells : "/dev/null"}]]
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

# Held wires on Metal1 and Metal2, by 5 um square, for placing diodes
set held_lower [dict create]
proc note_lower {layer box} {
  global held_lower
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      dict lappend held_lower $bx,$by [list $layer $x1 $y1 $x2 $y2]
    }
  }
}

# Held Metal1 and Metal2 shapes that overlap a box, by layer
proc lower_overlaps {x1 y1 x2 y2} {
  global held_lower
  set count [dict create Metal1 0 Metal2 0]
  set seen [dict create]
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      if {![dict exists $held_lower $bx,$by]} continue
      foreach item [dict get $held_lower $bx,$by] {
        lassign $item layer sx1 sy1 sx2 sy2
        if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} continue
        if {[dict exists $seen $item]} continue
        dict set seen $item 1
        dict incr count $layer
      }
    }
  }
  return $count
}

# The detailed router routes every regular net again, also in a session of
# its own. Every net whose pins did not change is therefore held for the
# routing as a special net, with its wires copied as special wires, which the
# router only avoids. The router takes their own wires out of this database,
# so the merge step (eco/merge.tcl) puts the routed nets into the repaired
# database, which keeps them.
set layers_by_id [dict create]
foreach layer [[ord::get_db_tech] getLayers] { dict set layers_by_id [$layer getId] $layer }
set patches 0
set unread_patches 0
set held {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set boxes 0
set single_pin 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # A net left with one pin, such as a spare's tie net whose loads all
    # went to the patch, loses its wire and is held, since the router stops
    # on a pin that no guide reaches (DRT-0222)
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      $net setSpecial
      $net clearGuides
      incr single_pin
    }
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
  # from the wire's codes: a path code carries its layer's database id (not
  # its number: read by number, runs 13 and 14 put every patch on the cut
  # layer above its metal, where the router did not see it), the X and Y
  # codes the point, and a rectangle code with three operands the offsets
  set layer ""
  set x 0
  set y 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    set value [$wire getData $index]
    switch -- $code {
      0 { set layer [dict get $layers_by_id $value] }
      2 { set layer "" }
      4 { set x $value }
      5 { set y $value }
      7 - 8 { set layer "" }
      14 {
        if {$layer eq ""} { incr unread_patches; continue }
        if {[$layer getType] ne "ROUTING"} {
          error "ECO route: a patch of [$net getName] reads as on [$layer getName], not a routing layer"
        }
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

  # Held: its shapes as special wires. The detailed router reads a special
  # wire of shape type NONE as a path extended by half its width at both
  # ends, so a held wire would stand 0.1 um (Metal2 to Metal5) longer than
  # its metal at each end. Run 21's revision 3 stopped on such a phantom end
  # of a held clock wire's Metal2 jog (metal to x = 255.46 um, read to
  # 255.56 um), 0.18 um from the Metal2 of a routed net at 255.74 um, where
  # the base's own route had put it. Any other shape type is read
  # truncated, as the box itself (COREWIRE here; the held wires live only
  # in this session, and the merge step keeps the base's own wires).
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      set via [lindex $item 1]
      set sbox [odb::dbSBox_create $swire $via [lindex $item 2] [lindex $item 3] COREWIRE]
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set sbox [odb::dbSBox_create $swire {*}[lrange $item 1 end] COREWIRE]
      set names [list [[lindex $item 1] getName]]
    }
    foreach name $names {
      if {$name in $lower_layers} { note_lower $name $sbox }
    }
    incr boxes
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
record cleared_over_pins $cleared
record held_nets [llength $held] shapes $boxes patches $patches unread_patches $unread_patches
record routed_nets [dict size $changed] single_pin $single_pin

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

set insts_before [llength [$block getInsts]]
source [file join $::env(FLOW_HOOKS) global_route.tcl]
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_[file rootname $route_db].rpt]

# The antenna repair's own legaliser puts a diode wherever a free site is
# left, which on the filled database can be far from the pin (84 rows in a
# trial on run 14's database). Each new diode is therefore moved into the
# nearest run of abutting filler cells, or of sites cleared of filler
# (given by row, start, end and orientation), beside the net's sink pin
# nearest to it, and that filler is taken out. The legaliser and
# check_placement can't serve here, since the held nets' special wires on
# Metal1 read as blockages over every cell. The merge step (eco/merge.tcl)
# takes the same filler out of the repaired database and fills the gaps
# again.
proc place_diodes_in_filler {before cleared} {
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend new $inst }
  }
  if {[llength $new] == 0} return
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
  }
  foreach item $cleared {
    lassign $item row start end orient
    dict lappend fillers $row [list $start $end $orient ""]
  }
  dict for {row list} $fillers { dict set fillers $row [lsort -integer -index 0 $list] }
  foreach diode $new {
    lassign [$diode getLocation] dx dy
    set target ""
    set best inf
    foreach iterm [$diode getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        # Another new diode is no sink
        if {![dict exists $before [[$sink getInst] getName]] || ![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] ok x y
        if {!$ok} continue
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} { set best $distance; set target [list $x $y [[$sink getInst] getName]] }
      }
    }
    if {$target eq ""} { error "ECO route: diode [$diode getName] has no sink pin" }
    lassign $target x y sink
    set width [[$diode getMaster] getWidth]
    set height [[$diode getMaster] getHeight]
    set slot ""
    set best inf
    dict for {row list} $fillers {
      set row_cost [expr {abs($row - $y)}]
      if {$row_cost > 20000 || $row_cost >= $best} continue
      set count [llength $list]
      for {set first 0} {$first < $count} {incr first} {
        set start [lindex $list $first 0]
        set end [lindex $list $first 1]
        set last $first
        while {$end - $start < $width && $last + 1 < $count && [lindex $list [expr {$last + 1}] 0] == $end} {
          incr last
          set end [lindex $list $last 1]
        }
        if {$end - $start < $width} continue
        # No held Metal1 wire within 0.2 um of the cell, and each held
        # Metal2 wire over it costs 10 um, since the pin needs an access
        set overlaps [lower_overlaps [expr {$start - 200}] $row [expr {$start + $width + 200}] [expr {$row + $height}]]
        if {[dict get $overlaps Metal1] > 0} continue
        set cost [expr {$row_cost + abs($start + $width / 2 - $x) + 10000 * [dict get $overlaps Metal2]}]
        if {$cost < $best} { set best $cost; set slot [list $row $first $last $start] }
      }
    }
    if {$slot eq ""} { error "ECO route: no filler run near $sink for diode [$diode getName]" }
    lassign $slot row first last start
    set list [dict get $fillers $row]
    set orient [lindex $list $first 2]
    foreach item [lrange $list $first $last] {
      if {[lindex $item 3] ne ""} { odb::dbInst_destroy [lindex $item 3] }
    }
    dict set fillers $row [lreplace $list $first $last]
    # The repair after detailed routing leaves its diodes FIRM, which
    # can't be moved
    $diode setPlacementStatus PLACED
    $diode setOrient $orient
    $diode setLocation $start $row
    record diode [$diode getName] beside $sink at [expr {$start / 1000.0}] [expr {$row / 1000.0}] \
      moved_from [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] fillers_taken [expr {$last - $first + 1}] \
      pin_distance [expr {(abs($start + $width / 2 - $x) + abs($row + $height / 2 - $y)) / 1000.0}]
  }
}

# Antenna repair with every other cell locked. The repaired database is
# filled, so the repair's legaliser finds no free site for a diode
# (DPL-0036) unless the filler within 10 um and one row of each sink pin of
# a violating net is taken out first.
proc repair_antennas_in_filler {} {
  set block [ord::get_db_block]

  # Sink pins of the violating nets
  set report [file join $::env(REPORTS_DIR) [file rootname $::route_db]_antennas.rpt]
  set violating [check_antennas -report_file $report]
  set windows {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^Net: (\S+)} $line -> name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend windows [list [expr {$x - 10000}] [expr {$y - 4000}] [expr {$x + 10000}] [expr {$y + 4000}]] }
    }
  }
  close $file

  # Filler near them taken out
  set cleared {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      lappend cleared [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
  record antenna_nets $violating sink_pins [llength $windows] filler_cleared [llength $cleared]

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
  place_diodes_in_filler $before $cleared
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Metal-only antenna repair: jumpers to a higher layer on the global
# routes, then a free spare diode for each net that still fails, joined
# with its tie net released and both routed incrementally. The tie net and
# the diode's new net go to the merge step with the connection.
proc spare_diode_free {inst} {
  set net [[$inst findITerm A] getNet]
  return [expr {$net ne "NULL" && [string match spare_*_low* [$net getName]]}]
}

proc release_held {net} {
  global held changed
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  set index [lsearch -exact $held $net]
  if {$index >= 0} { set held [lreplace $held $index $index] }
  dict set changed [$net getName] 1
}

proc repair_antennas_metal_only {} {
  set block [ord::get_db_block]
  repair_antennas -jumper_only -ratio_margin 30
  set report [file join $::env(REPORTS_DIR) [file rootname $::route_db]_antennas.rpt]
  set violating [check_antennas -report_file $report]
  record antenna_nets_after_jumpers $violating
  if {$violating == 0} return

  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_diode\d+$} [$inst getName]] && [spare_diode_free $inst]} { lappend diodes $inst }
  }
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend nets [$block findNet $name] }
  }
  close $file

  global_route -start_incremental
  set joined [open [file join $::env(RESULTS_DIR) eco_spare_diodes.txt] a]
  foreach net $nets {
    set best ""
    set best_distance inf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      foreach diode $diodes {
        if {![spare_diode_free $diode]} continue
        set box [$diode getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} { set best $diode; set best_distance $distance }
      }
    }
    if {$best eq "" || $best_distance > 200000} {
      record antenna_net [$net getName] no_free_spare_diode_within_200um
      continue
    }
    set iterm [$best findITerm A]
    set tie [$iterm getNet]
    release_held $tie
    foreach object [list $best $tie] { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    dict set ::changed [$net getName] 1
    puts $joined "[$best getName] [$net getName] [$tie getName]"
    record spare_diode [$best getName] net [$net getName] from [$tie getName] [expr {$best_distance / 1000.0}] um
  }
  close $joined
  global_route -end_incremental
}

proc repair_antennas_here {} {
  if {$::metal_only} {
    repair_antennas_metal_only
  } else {
    repair_antennas_in_filler
  }
}

# Antenna diodes or jumpers on the global routes go in ahead of detailed
# routing, so that their pins and wires are routed with the rest
repair_antennas_here

set report [file join $::env(REPORTS_DIR) [file rootname $route_db]_drc.rpt]
set route_args [list -output_drc $report \
  -or_seed $::env(OR_SEED) -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} { lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) }
detailed_route {*}$route_args
set antennas [check_antennas]
record antenna_violations $antennas

# A violation that names a held net releases that net for the next round,
# so that the router can move both sides. One between routed nets, or with
# a cell, releases the held nets with a wire on its layer within 0.5 um.
# Releasing every held net within 2 um of a violation, on any layer (run
# 14), took the routed nets from 264 to 719 in four rounds.
proc read_violations {report} {
  set violations {}
  set srcs {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      set srcs {}
      foreach item [split [string trim $names]] {
        if {[regexp {^net:(.+)$} $item -> name]} { lappend srcs $name }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list [list [expr {int(round(($x1 - 0.5) * 1000))}] [expr {int(round(($y1 - 0.5) * 1000))}] \
                                     [expr {int(round(($x2 + 0.5) * 1000))}] [expr {int(round(($y2 + 0.5) * 1000))}]] \
                               $layer $srcs]
      set srcs {}
    }
  }
  close $file
  return $violations
}

proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc release_near {violations} {
  global held
  set held_names [dict create]
  foreach net $held { dict set held_names [$net getName] $net }
  set release [dict create]
  set windows {}
  foreach violation $violations {
    lassign $violation window layer srcs
    set named 0
    foreach name $srcs {
      if {![dict exists $held_names $name]} continue
      # A held clock net stays, and the other nets beside it are released
      if {$::metal_only && [is_clock_net [dict get $held_names $name]]} {
        dict set ::clock_conflicts $name 1
        continue
      }
      dict set release $name 1
      set named 1
    }
    if {!$named} { lappend windows [list $window $layer] }
  }
  foreach net $held {
    if {[llength $windows] == 0} break
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $release [$net getName]]} continue
    if {$::metal_only && [is_clock_net $net]} continue
    set near 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach item $windows {
          lassign $item window layer
          lassign $window wx1 wy1 wx2 wy2
          if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} continue
          if {$layer ni [box_layers $box]} continue
          set near 1
          break
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} { dict set release [$net getName] 1 }
  }
  return [dict keys $release]
}

set found [expr {[file exists $report] ? [read_violations $report] : {}}]
set violations [llength $found]

# Antenna diodes go in with every other cell locked, and only their nets are
# routed again, in this session's incremental mode. It is done once the
# route has no violation, or in the last round, because a diode's pin can
# lie under a held wire.
if {$antennas > 0 && ($violations == 0 || [info exists ::env(ECO_ROUTE_LAST)])} {
  repair_antennas_here
  detailed_route {*}$route_args
  set antennas [check_antennas]
  record antenna_violations_after_repair $antennas
  set found [read_violations $report]
  set violations [llength $found]
}

set clock_conflicts [dict create]
set release [release_near $found]
record drc_violations $violations released [llength $release]
if {$metal_only} {
  foreach name $release {
    if {[is_clock_net [$block findNet $name]]} { error "ECO route: clock net $name would be released" }
  }
  if {[dict size $clock_conflicts]} {
    record clock_conflicts [dict keys $clock_conflicts]
    if {[info exists ::env(ECO_ROUTE_LAST)]} {
      error "ECO route: violations with held clock nets remain: [dict keys $clock_conflicts]"
    }
  }
  if {[llength [$block getInsts]] != $insts_before} {
    error "ECO route: the routing step changed the cell count"
  }
}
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
write_db [file join $::env(RESULTS_DIR) $route_db]
record database $route_db
close $log
