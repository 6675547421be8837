# ============================================================================
# clock_tree.tcl  Clock tree below the taps, sized to its load
# ============================================================================

# The tree below each tap has the same number of stages for every sink. A
# clock gate stands in the place of a leaf buffer and drives its registers
# directly while their load keeps the clock-pin slew low. A gate with a
# larger group drives one leaf buffer and stands one level higher, in the
# place of a second-level buffer. Gated and ungated registers then pass
# through the same number of cells, and the delay cells of the balancing
# pass only take up what wire and load differences leave.

namespace eval clock_tree {
  # Slow-corner input capacitance in fF; other pins count as a flop's clock
  # pin
  variable input_cap {
    sg13g2_buf_4   3.5
    sg13g2_buf_8   8.0
    sg13g2_buf_16 15.9
    sg13g2_slgcp_1 4.6
  }
  variable sink_cap 2.9

  # Clock wire estimate in fF per um, as set_rc.tcl gives it
  variable wire_cap 0.145

  # Output slew in ns at the slow corner: intercept and slope per fF, read
  # from the Liberty tables at 0.1 ns input slew
  variable drivers {
    sg13g2_buf_4   0.032 0.00146
    sg13g2_buf_8   0.032 0.00073
    sg13g2_buf_16  0.034 0.00037
  }
  variable gate_slew {0.031 0.0059}
  variable slew_target 0.12

  # Groups: loads per driver and their extent (half perimeter, um) at each
  # level. A gate drives its registers itself up to this load.
  variable group_size 8
  variable extents {1 100 2 250 3 600}
  variable gate_extent 100
  variable gate_direct_cap 17.0

  # Levels below every tap. The largest regions need four, and a region with
  # fewer would run a stage early.
  variable levels 4

  variable count 0
  variable cells [dict create]
}

# An item is a load pin with its place (dbu) and capacitance (fF)
proc clock_tree::item {iterm} {
  variable input_cap
  variable sink_cap
  set box [$iterm getBBox]
  set master [[$iterm getInst] getMaster]
  set cap $sink_cap
  if {[dict exists $input_cap [$master getName]]} { set cap [dict get $input_cap [$master getName]] }
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $cap]
}

# Half perimeter in um
proc clock_tree::extent {items} {
  set xs [lmap entry $items {lindex $entry 1}]
  set ys [lmap entry $items {lindex $entry 2}]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Pin and wire load of a group in fF. A Steiner tree over up to eight pins
# runs about a fifth longer than the half perimeter.
proc clock_tree::load {items} {
  variable wire_cap
  set cap 0.0
  foreach entry $items { set cap [expr {$cap + [lindex $entry 3]}] }
  return [expr {$cap + $wire_cap * 1.2 * [extent $items]}]
}

# Halves a group across its wider side until each part holds at most size
# items within the extent. The cut falls on a multiple of the size, so that
# only one group of each split is short.
proc clock_tree::split {items size extent} {
  set count [llength $items]
  if {$count <= 1} { return [list $items] }
  if {$count <= $size && [extent $items] <= $extent} { return [list $items] }
  set xs [lmap entry $items {lindex $entry 1}]
  set ys [lmap entry $items {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$groups > 1 ? $size * (($groups + 1) / 2) : $count / 2}]
  return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $size $extent] \
                 [split [lrange $sorted $cut end] $size $extent]]
}

# Smallest buffer that drives the load within the slew target. Above the
# leaves it is at least a buf_8: a buf_4 there runs about 0.1 ns behind a
# clock gate that drives one leaf buffer from the same level.
proc clock_tree::size_for {cap {level 1}} {
  variable drivers
  variable slew_target
  foreach {master intercept slope} $drivers {
    if {$level > 1 && $master eq "sg13g2_buf_4"} continue
    if {$intercept + $slope * $cap <= $slew_target} { return $master }
  }
  return sg13g2_buf_16
}

# A driver of the given master at the centre of the items. Its input joins
# the net that the items were on, and the items move to a new net named
# after the driver. A net must not take the driver's own name, because a
# SPEF reader then takes the net's nodes (name:index) for the instance's
# pins and drops the net's parasitics.
proc clock_tree::add_driver {master prefix items {name ""}} {
  variable count
  variable cells
  set block [ord::get_db_block]
  if {$name eq ""} {
    set name ${prefix}_$count
    incr count
  }
  dict incr cells $master
  set parent [[lindex $items 0 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set sx 0
  set sy 0
  foreach entry $items {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sx $x
    incr sy $y
  }
  set output [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]
  [$inst findITerm $output] connect $net
  [$inst findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]] connect $parent
  place $inst [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
  return [item [$inst findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]]]
}

proc clock_tree::place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A copy of the gate on the same clock, enable and test enable
proc clock_tree::clone_gate {gate} {
  variable count
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$count"]
  incr count
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  return $clone
}

# Puts the gate in front of one group of its registers: alone while it can
# drive them within the slew target, else ahead of one leaf buffer. Returns
# the gate's clock input as an item and the level it stands at.
proc clock_tree::gate_group {gate items} {
  variable gate_direct_cap
  variable gate_slew
  variable cells
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "[$gate getName]_gclk"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  foreach entry $items {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $net
  }
  set cap [load $items]
  set sx 0
  set sy 0
  foreach entry $items {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  place $gate [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
  dict incr cells [[$gate getMaster] getName]
  if {$cap <= $gate_direct_cap} {
    return [list [item [$gate findITerm CLK]] 1]
  }
  add_driver [size_for $cap] clock_gated $items
  return [list [item [$gate findITerm CLK]] 2]
}

# Splits each clock gate's registers by tap region and by place, gives each
# group a gate of its own, and returns the gate inputs by region and level
proc clock_tree::gates {regions} {
  variable group_size
  variable gate_extent
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set inputs [dict create]
  set direct 0
  set buffered 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set clock [[[$gate findITerm CLK] getNet] getName]
    set by_region [dict create]
    foreach iterm [$gclk getITerms] {
      if {[$iterm getInst] eq $gate} continue
      set entry [item $iterm]
      dict lappend by_region [region_of $regions [lindex $entry 1] [lindex $entry 2]] $entry
    }
    set groups {}
    dict for {region items} $by_region {
      foreach group [split $items $group_size $gate_extent] { lappend groups $region $group }
    }
    set first 1
    foreach {region group} $groups {
      set instance [expr {$first ? $gate : [clone_gate $gate]}]
      set first 0
      lassign [gate_group $instance $group] input level
      dict lappend inputs $clock,$region,$level $input
      if {$level == 1} { incr direct } else { incr buffered }
    }
    if {[llength [$gclk getITerms]] == 0} { odb::dbNet_destroy $gclk }
  }
  puts "Clock: [llength $gates] clock gates in [expr {$direct + $buffered}] groups, $direct driving their registers, $buffered through a leaf buffer"
  return $inputs
}

proc clock_tree::region_of {regions x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  foreach {region x1 y1 x2 y2} $regions {
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $region }
  }
  error "Clock: no tap region holds ($x, $y)"
}

# Builds the levels of one tap region bottom up and returns the inputs of
# the top level, which the tap drives
proc clock_tree::build {clock region sinks gate_inputs} {
  variable group_size
  variable extents
  variable levels
  set items $sinks
  set level 0
  while {1} {
    if {[dict exists $gate_inputs $clock,$region,$level]} {
      lappend items {*}[dict get $gate_inputs $clock,$region,$level]
    }
    if {$level >= $levels && [llength $items] <= $group_size} break
    incr level
    set extent [expr {[dict exists $extents $level] ? [dict get $extents $level] : 1e9}]
    set next {}
    if {![llength $items]} continue
    foreach group [split $items $group_size $extent] {
      lappend next [add_driver [size_for [load $group] $level] clock_${clock}_l$level $group]
    }
    set items $next
  }
  if {$level > $levels} { puts "Clock: $clock $region needs $level levels" }
  return [lmap entry $items {lindex $entry 0}]
}
