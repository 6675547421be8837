# ============================================================================
# layer_report.tcl  Layers, cells and nets a metal-only ECO changed
# ============================================================================

# Usage: BASE=base.odb ECO=eco.odb RESULTS=folder openroad -exit eco/layer_report.tcl

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO)
set base [[$base_db getChip] getBlock]
set eco  [[$eco_db getChip] getBlock]
set dbu  [$base getDbUnitsPerMicron]
set out  [open [file join $::env(RESULTS) eco_layers.txt] w]

proc report {args} {
  puts $::out [join $args]
  puts "ECO layers: [join $args]"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [dict create cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0]
foreach inst [$base getInsts] {
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} { dict incr counts cells_removed; continue }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} { dict incr counts cells_resized }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    dict incr counts cells_moved
  }
}
foreach inst [$eco getInsts] {
  if {[$base findInst [$inst getName]] eq "NULL"} { dict incr counts cells_added }
}
dict for {key value} $counts { report $key $value }

# ----------------------------------------------------------------------------
# Wires by layer
# ----------------------------------------------------------------------------

# A wire's shapes by layer: segments and via cuts from the path iterator,
# and the router's patch rectangles from the wire's codes (a path code
# carries its layer's database id)
proc wire_shapes {wire tech} {
  set layers_by_id [dict create]
  foreach layer [$tech getLayers] { dict set layers_by_id [$layer getId] [$layer getName] }
  set shapes [dict create]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set point [$shape cget -point]
        set item "[$via getName] [$point getX] [$point getY]"
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend shapes [$layer getName] $item
        }
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict lappend shapes [$layer getName] $item }
        }
      } else {
        dict lappend shapes [[$box getTechLayer] getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set layer ""
  set x 0
  set y 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    set value [$wire getData $index]
    switch -- $code {
      0 { set layer [dict get $layers_by_id $value] }
      2 - 7 - 8 { set layer "" }
      4 { set x $value }
      5 { set y $value }
      14 {
        if {$layer ne ""} {
          dict lappend shapes $layer "patch [expr {$x + $value}] [expr {$y + [$wire getData [expr {$index + 1}]]}]"
        }
        incr index 3
      }
    }
  }
  dict for {layer list} $shapes { dict set shapes $layer [lsort $list] }
  return $shapes
}

proc swire_shapes {net} {
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set item "[$via getName] [$box xMin] [$box yMin]"
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict lappend shapes [$layer getName] $item }
      } else {
        dict lappend shapes [[$box getTechLayer] getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  dict for {layer list} $shapes { dict set shapes $layer [lsort $list] }
  return $shapes
}

# Nets whose wires differ, and the layers on which they differ. A net of
# either database that the other lacks counts with all its layers.
set layers_changed [dict create]
set rerouted {}
set connections 0
foreach net [$eco getNets] {
  set name [$net getName]
  set other [$base findNet $name]
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  set base_pins {}
  if {$other ne "NULL"} {
    set base_pins [lsort [lmap iterm [$other getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  if {$pins ne $base_pins} { incr connections }
  if {[$net isSpecial]} {
    set now [swire_shapes $net]
    set was [expr {$other eq "NULL" ? {} : [swire_shapes $other]}]
  } else {
    set wire [$net getWire]
    set base_wire [expr {$other eq "NULL" ? "NULL" : [$other getWire]}]
    if {$wire eq "NULL" && $base_wire eq "NULL"} continue
    if {$wire ne "NULL" && $base_wire ne "NULL" && [$wire length] == [$base_wire length]} {
      set same 1
      for {set index 0} {$index < [$wire length]} {incr index} {
        if {[$wire getOpcode $index] != [$base_wire getOpcode $index] || [$wire getData $index] != [$base_wire getData $index]} {
          set same 0
          break
        }
      }
      if {$same} continue
    }
    set now [expr {$wire eq "NULL" ? {} : [wire_shapes $wire [$eco_db getTech]]}]
    set was [expr {$base_wire eq "NULL" ? {} : [wire_shapes $base_wire [$base_db getTech]]}]
  }
  set differs 0
  foreach layer [lsort -unique [concat [dict keys $now] [dict keys $was]]] {
    set a [expr {[dict exists $now $layer] ? [dict get $now $layer] : {}}]
    set b [expr {[dict exists $was $layer] ? [dict get $was $layer] : {}}]
    if {$a ne $b} {
      dict lappend layers_changed $layer $name
      set differs 1
    }
  }
  if {$differs} { lappend rerouted $name }
}
foreach net [$base getNets] {
  if {[$eco findNet [$net getName]] eq "NULL"} { report removed_net [$net getName] }
}

report nets_rerouted [llength $rerouted]
report nets_with_new_pins $connections
foreach layer [[$base_db getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} continue
  set nets [expr {[dict exists $layers_changed $name] ? [llength [dict get $layers_changed $name]] : 0}]
  report layer $name [expr {$nets ? "changed" : "unchanged"}] nets $nets
}
set file [open [file join $::env(RESULTS) eco_rerouted_nets.txt] w]
puts $file [join [lsort $rerouted] \n]
close $file
close $out
