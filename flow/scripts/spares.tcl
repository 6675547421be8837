# ============================================================================
# spares.tcl  Spare cell groups over the standard-cell area
# ============================================================================

# Groups stand on a triangular grid, so that every site lies within about
# 100 um of one. Each holds a scan flip-flop behind its own clock gate and
# the combinational types that a metal-only change needs. Groups over the
# register bank carry a clk_axil flip-flop and gate as well.

# The flow sources hooks inside a procedure, and the procedures below share
# these
global macros core_lx core_ly core_ux core_uy spare_ties spare_cells spare_group_ties

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set spare_pitch 200.0
set macro_halo  12.0

set spare_mix {
  nand2 sg13g2_nand2_1      2
  nor2  sg13g2_nor2_1       1
  inv   sg13g2_inv_1        2
  a21oi sg13g2_a21oi_1      1
  o21ai sg13g2_o21ai_1      1
  mux2  sg13g2_mux2_1       1
  xor2  sg13g2_xor2_1       1
  buf   sg13g2_buf_2        1
  delay sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp    1
  tiehi sg13g2_tiehi        1
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                       [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

proc spare_blocked {x y} {
  foreach box $::macros {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return $box }
  }
  return ""
}

# A grid point on a macro moves to the nearest edge of its halo that lies
# in the core
proc spare_clear {x y} {
  set box [spare_blocked $x $y]
  if {$box eq ""} { return [list $x $y] }
  lassign $box lx ly ux uy
  set best ""
  foreach {cx cy} [list $lx $y $ux $y $x $ly $x $uy] {
    if {$cx < $::core_lx + 5 || $cx > $::core_ux - 5 || $cy < $::core_ly + 5 || $cy > $::core_uy - 5} continue
    if {[spare_blocked $cx $cy] ne ""} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Register bank region
# ----------------------------------------------------------------------------

# The box of the clk_axil registers, directly on the port net or behind a
# clock gate on it
set axil_x {}
set axil_y {}
foreach iterm [[$block findNet clk_axil] getITerms] {
  set inst [$iterm getInst]
  set loads [list $inst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { $load getInst }]
  }
  foreach load $loads {
    set box [$load getBBox]
    lappend axil_x [expr {[$box xMin] / double($dbu)}]
    lappend axil_y [expr {[$box yMin] / double($dbu)}]
  }
}
set axil_box [list [expr {[tcl::mathfunc::min {*}$axil_x] - 60}] [expr {[tcl::mathfunc::min {*}$axil_y] - 60}] \
                   [expr {[tcl::mathfunc::max {*}$axil_x] + 60}] [expr {[tcl::mathfunc::max {*}$axil_y] + 60}]]
puts [format "Spares: register bank region %.0f %.0f %.0f %.0f um" {*}$axil_box]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set row_pitch [expr {$spare_pitch * sqrt(3.0) / 2.0}]
set points {}
set row 0
for {set y [expr {$core_ly + $row_pitch / 2.0}]} {$y < $core_uy} {set y [expr {$y + $row_pitch}]} {
  set offset [expr {($row % 2) ? $spare_pitch / 2.0 : 0.0}]
  for {set x [expr {$core_lx + $spare_pitch / 4.0 + $offset}]} {$x < $core_ux} {set x [expr {$x + $spare_pitch}]} {
    set point [spare_clear $x $y]
    if {$point eq ""} continue
    set near 0
    foreach other $points {
      if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $spare_pitch / 2.0} {
        set near 1
      }
    }
    if {!$near} { lappend points $point }
  }
  incr row
}

# Sites left farther than the reach from every grid point, at the core's
# edges and round the macros, get a group of their own, the farthest first
set reach 115.0
set samples {}
for {set x [expr {$core_lx + 5.0}]} {$x < $core_ux} {set x [expr {$x + 10.0}]} {
  for {set y [expr {$core_ly + 5.0}]} {$y < $core_uy} {set y [expr {$y + 10.0}]} {
    if {[spare_blocked $x $y] ne ""} continue
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    lappend samples [list $x $y $nearest]
  }
}
while {1} {
  set far [lindex [lsort -real -decreasing -index 2 $samples] 0]
  if {[lindex $far 2] <= $reach} break
  lassign $far x y
  set x [expr {min(max($x, $core_lx + 15.0), $core_ux - 15.0)}]
  set y [expr {min(max($y, $core_ly + 6.0), $core_uy - 6.0)}]
  lappend points [list $x $y]
  set samples [lmap sample $samples {
    lassign $sample sx sy nearest
    list $sx $sy [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
  }]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc spare_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 920 "Spares: no instance $name of $master" }
  return $inst
}

# Tie cells of a group, each driving at most the Liberty fanout limit of 8
proc spare_tie {group iterm} {
  upvar #0 spare_ties ties
  if {![dict exists $ties $group] || [dict get $ties $group load] >= 8} {
    set count [expr {[dict exists $ties $group count] ? [dict get $ties $group count] : 0}]
    set tie [spare_inst sg13g2_tielo ${group}_tielo$count]
    set net [odb::dbNet_create [ord::get_db_block] ${group}_low$count]
    [$tie findITerm L_LO] connect $net
    dict set ties $group [dict create net $net load 0 count [expr {$count + 1}]]
    dict lappend ::spare_group_ties $group $tie
    lappend ::spare_cells $tie
  }
  $iterm connect [dict get $ties $group net]
  dict set ties $group load [expr {[dict get $ties $group load] + 1}]
}

set spare_ties [dict create]
set spare_group_ties [dict create]
set spare_cells {}
set sequential {}
set index 0
foreach point $points {
  lassign $point x y
  set group spare_$index
  incr index
  set members {}

  # Flip-flops behind their clock gate
  set clocks clk_core
  lassign $axil_box ax1 ay1 ax2 ay2
  if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} { lappend clocks clk_axil }
  foreach clock $clocks {
    set tag [expr {$clock eq "clk_core" ? "core" : "axil"}]
    set gate [spare_inst sg13g2_slgcp_1 ${group}_gate_$tag]
    set flop [spare_inst sg13g2_sdfrbpq_1 ${group}_flop_$tag]
    [$gate findITerm CLK] connect [$block findNet $clock]
    set gclk [odb::dbNet_create $block ${group}_gclk_$tag]
    $gclk setSigType CLOCK
    [$gate findITerm GCLK] connect $gclk
    [$flop findITerm CLK] connect $gclk
    foreach pin {GATE SCE} { spare_tie $group [$gate findITerm $pin] }
    foreach pin {D SCD SCE RESET_B} { spare_tie $group [$flop findITerm $pin] }
    lappend members $gate $flop
    lappend sequential $gate $flop
  }

  # Combinational spares
  foreach {kind master count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [spare_inst $master ${group}_$kind$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { spare_tie $group $iterm }
      }
      lappend members $inst
      lappend spare_cells $inst
    }
  }
  lappend members {*}[dict get $spare_group_ties $group]

  # Cells side by side in rows of about 30 um round the point, for the
  # legalizer
  set width 0.0
  set line 0
  foreach inst $members {
    set master [$inst getMaster]
    if {$width > 30.0} {
      set width 0.0
      incr line
    }
    $inst setLocation [expr {round(($x - 15.0 + $width) * $dbu)}] [expr {round(($y + ($line - 1) * 3.78) * $dbu)}]
    $inst setPlacementStatus PLACED
    set width [expr {$width + [$master getWidth] / double($dbu)}]
  }
}

# Combinational spares and every tie are held at once. The flip-flops and
# their gates are held only once the clock tree has connected their clock
# pins (flow/scripts/post_cts.tcl).
foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
  if {[string match spare_*_low* [$net getName]]} { $net setDoNotTouch 1 }
}

set area 0.0
foreach inst [concat $spare_cells $sequential] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "Spares: %d groups, %d cells, %.0f um2" [llength $points] [llength [concat $spare_cells $sequential]] $area]
