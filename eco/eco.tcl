# ============================================================================
# eco.tcl  Functional ECO on a final database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(LAYER_PARASITICS_FILE)
package require json

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set hooks $::env(ECO_HOOKS)
set plan  [json::json2dict [read [open $::env(ECO_PLAN)]]]
set log   [open $::env(ECO_LOG) w]
file delete -force [file join $::env(RESULTS_DIR) eco_released_nets.txt]

proc record {args} {
  puts $::log [join $args]
  flush $::log
  puts "ECO: [join $args]"
}

proc save {name} {
  write_db [file join $::env(RESULTS_DIR) $name]
  record database $name
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(FLOW_HOOKS) test_pins.tcl]

# Arrivals of every clock pin before the change, for the leaf report
estimate_parasitics -placement
set arrivals_before [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals_before [get_full_name $pin] $arrival
}

# The global router follows every change from here on, so that only the
# nets whose pins change get new routes
source [file join $::env(FLOW_HOOKS) global_route.tcl]
global_route -start_incremental

# Base cells and their places, for the moved-cell count
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Nets of the plan
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The database keeps brackets in cell names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of_or_port {net} {
  set driver [driver_of $net]
  if {$driver ne ""} { return $driver }
  foreach iterm [$net getITerms] { return $iterm }
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# A base signal in the final database: the net at its driver's pin, and
# every net below it through buffers and delay cells
proc signal_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[signal_tree [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc base_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference base]} {
    lassign [dict get $reference base] name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: base cell $name is not in the final database" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: $name/$pin has no net" }
    return $net
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} { error "ECO: no port [dict get $reference port]" }
    return [$bterm getNet]
  }
  error "ECO: reference $reference is not a base net"
}

# ECO nets by the plan's name
set new_nets [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} { set net_name eco_$name }
    dict set new_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $new_nets $name]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell goes to the centre of the pins it connects to. A new
# register whose output reaches base cells goes beside those cells, so the
# code-aided request sits at the pairing logic it feeds.
set cells {}
foreach entry [dict get $plan registers] { lappend cells [dict create kind register entry $entry] }
foreach entry [dict get $plan gates]     { lappend cells [dict create kind gate entry $entry] }

set anchors [dict create]
set links   [dict create]
set outputs [dict create]
foreach cell $cells {
  set entry [dict get $cell entry]
  set name  [dict get $entry name]
  dict set anchors $name {}
  dict set links $name {}
  dict for {pin reference} [dict get $entry pins] {
    if {$pin in {CLK RESET_B}} continue
    if {[dict exists $reference new]} {
      dict lappend links $name [dict get $reference new]
      if {[[$db findMaster [dict get $entry master]] findMTerm $pin] ne "NULL" &&
          [[[$db findMaster [dict get $entry master]] findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set outputs [dict get $reference new] $name
      }
    } elseif {[dict exists $reference base] || [dict exists $reference port]} {
      dict lappend anchors $name [pin_xy [driver_of_or_port [base_net $reference]]]
    }
  }
}


# Base pins that the rewires move to new nets pull their driver
set rewire_anchors [dict create]
foreach rewire [dict get $plan rewires] {
  set inst [$block findInst [db_name [dict get $rewire inst]]]
  if {$inst eq "NULL"} { error "ECO: rewired cell [dict get $rewire inst] is not in the final database" }
  set reference [dict get $rewire ref]
  if {[dict exists $reference new]} {
    dict lappend rewire_anchors [dict get $reference new] [pin_xy [$inst findITerm [dict get $rewire pin]]]
  }
}

set places [dict create]
foreach cell $cells {
  set entry [dict get $cell entry]
  set name [dict get $entry name]
  set output_net ""
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference new] && [dict exists $outputs [dict get $reference new]] &&
        [dict get $outputs [dict get $reference new]] eq $name} {
      set output_net [dict get $reference new]
    }
  }
  set points [dict get $anchors $name]
  if {[dict get $cell kind] eq "register" && $output_net ne "" && [dict exists $rewire_anchors $output_net]} {
    set points [dict get $rewire_anchors $output_net]
  } elseif {$output_net ne "" && [dict exists $rewire_anchors $output_net]} {
    lappend points {*}[dict get $rewire_anchors $output_net]
  }
  if {[llength $points] == 0} { set points [list [list [expr {([[$block getCoreArea] xMax]) / 2}] [expr {([[$block getCoreArea] yMax]) / 2}]]] }
  set x 0.0; set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cells joined only to other new cells settle between them
for {set round 0} {$round < 20} {incr round} {
  foreach cell $cells {
    set entry [dict get $cell entry]
    set name [dict get $entry name]
    set points [dict get $anchors $name]
    if {[dict get $cell kind] eq "register"} {
      set reference [dict get $entry pins D]
      set output_net [lindex [dict filter $outputs value $name] 0]
      if {$output_net ne "" && [dict exists $rewire_anchors $output_net]} continue
      if {[dict exists $reference new] && [dict exists $outputs [dict get $reference new]]} {
        dict set places $name [dict get $places [dict get $outputs [dict get $reference new]]]
      }
      continue
    }
    foreach net [dict get $links $name] {
      if {[dict exists $outputs $net] && [dict get $outputs $net] ne $name} {
        lappend points [dict get $places [dict get $outputs $net]]
      }
    }
    foreach other $cells {
      set other_entry [dict get $other entry]
      set other_name [dict get $other_entry name]
      if {$other_name eq $name} continue
      dict for {pin reference} [dict get $other_entry pins] {
        if {[dict exists $reference new] && [dict exists $outputs [dict get $reference new]] &&
            [dict get $outputs [dict get $reference new]] eq $name} {
          lappend points [dict get $places $other_name]
        }
      }
    }
    if {[llength $points] == 0} continue
    set x 0.0; set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# ----------------------------------------------------------------------------
# Filler windows
# ----------------------------------------------------------------------------

# The final database is filled, so each new cell takes the nearest run of
# abutting filler cells in the rows around its place that is as wide as it
# New registers are scan flip-flops, as every register of the base
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row list} $fillers { dict set fillers $row [lsort -integer -index 0 $list] }

# A run that the cell fills exactly is preferred, at the price of 20 um of
# distance for each site left over, since each leftover gap takes new filler
proc find_slot {width x y} {
  global fillers dbu site_width
  set best ""
  set best_cost inf
  dict for {row list} $fillers {
    set row_cost [expr {abs($row - $y)}]
    if {$row_cost > 40 * $dbu || $row_cost >= $best_cost} continue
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
      set leftover [expr {($end - $start - $width) / $site_width}]
      set cost [expr {$row_cost + abs($start + $width / 2 - $x) + $leftover * 20 * $dbu}]
      if {$cost < $best_cost} {
        set best [list $row $first $last $start]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc take_slot {slot} {
  global fillers removed_filler
  lassign $slot row first last start
  set list [dict get $fillers $row]
  foreach item [lrange $list $first $last] {
    lappend removed_filler [[lindex $item 2] getName]
    odb::dbInst_destroy [lindex $item 2]
  }
  dict set fillers $row [lreplace $list $first $last]
}

set removed_filler {}
foreach cell $cells {
  set entry [dict get $cell entry]
  set master_name [dict get $entry master]
  if {[dict exists $scan_master $master_name]} { set master_name [dict get $scan_master $master_name] }
  set width [[$db findMaster $master_name] getWidth]
  lassign [dict get $places [dict get $entry name]] x y
  set slot [find_slot $width $x $y]
  if {$slot eq ""} { error "ECO: no filler run for [dict get $entry name]" }
  take_slot $slot
  dict set places [dict get $entry name] [list [lindex $slot 3] [lindex $slot 0]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set added {}
foreach cell $cells {
  set entry [dict get $cell entry]
  set name [dict get $entry name]
  set master_name [dict get $entry master]
  if {[dict exists $scan_master $master_name]} { set master_name [dict get $scan_master $master_name] }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
record cells_added [llength $added]

# ----------------------------------------------------------------------------
# Placement, base locked
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
save 7_1_eco_place.odb

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net of a base signal nearest to a pin: its own or one below a buffer
proc nearest_tap {net xy} {
  set best ""
  set best_distance inf
  foreach candidate [signal_tree $net] {
    set loads 0
    foreach iterm [$candidate getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads >= 8} continue
    set driver [driver_of $candidate]
    if {$driver eq ""} {
      set here [pin_xy [lindex [$candidate getITerms] 0]]
    } else {
      set here [pin_xy $driver]
    }
    set gap [distance $here $xy]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}

# A base signal whose nets all have 8 loads, the Liberty fanout limit, gets
# a copy of its driving gate beside the new cells, in a filler run of its
# own, and the new loads go to the copy
set clones [dict create]
set clone_count 0
proc tap_or_clone {net xy} {
  global clones clone_count block db added places
  set tap [nearest_tap $net $xy]
  if {$tap ne ""} { return $tap }
  set key [$net getName]
  if {[dict exists $clones $key] && [nearest_tap [dict get $clones $key] $xy] ne ""} {
    return [dict get $clones $key]
  }
  set driver [driver_of $net]
  if {$driver eq ""} { record fanout_full $key port; return $net }
  set source [$driver getInst]
  set master [$source getMaster]
  if {[string match *dfrbp* [$master getName]]} { record fanout_full $key register; return $net }
  incr clone_count
  set name eco_clone_$clone_count
  set slot [find_slot [$master getWidth] [lindex $xy 0] [lindex $xy 1]]
  if {$slot eq ""} { error "ECO: no filler run for $name" }
  take_slot $slot
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $slot 3] [lindex $slot 0]
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input [nearest_tap [$iterm getNet] $xy]
    if {$input eq ""} { set input [$iterm getNet] }
    connect_pin $inst [[$iterm getMTerm] getName] $input
  }
  set output [odb::dbNet_create $block eco_clone_net_$clone_count]
  connect_pin $inst [[$driver getMTerm] getName] $output
  dict set clones $key $output
  record clone $name of [$source getName] for $key
  return $output
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Clock leaf: a net of buffers only back to the clock port, no clock gate on
# the way, and fewer than 8 sinks
proc clock_source {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] ungated] }
    return [list "" none]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] gated]
  }
  if {![is_repeater $inst] && ![string match sg13g2_inv_* $master]} { return [list "" none] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [clock_source [$iterm getNet]] }
  }
  return [list "" none]
}

proc clock_leaf {port xy} {
  set block [ord::get_db_block]
  set best ""
  set best_distance inf
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    set flops 0
    set sum_x 0.0; set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$flops == 0 || $sinks >= 8 || $flops != $sinks} continue
    set gap [distance [list [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]] $xy]
    if {$gap >= $best_distance} continue
    lassign [clock_source $net] source kind
    if {$source ne $port || $kind ne "ungated"} continue
    set best $net
    set best_distance $gap
  }
  if {$best eq ""} { error "ECO: no ungated leaf of $port with fewer than 8 sinks" }
  return $best
}

set leaves {}
foreach cell $cells {
  set entry [dict get $cell entry]
  set name [dict get $entry name]
  set inst [$block findInst [db_name $name]]
  set xy [inst_xy $inst]
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference new]} {
      connect_pin $inst $pin [new_net [dict get $reference new]]
    } elseif {$pin eq "CLK"} {
      set port [dict get $reference port]
      set leaf [clock_leaf $port $xy]
      lassign [clock_source $leaf] source kind
      record clock_leaf $name [$leaf getName] $source $kind sinks [llength [$leaf getITerms]]
      lappend leaves $leaf
      connect_pin $inst CLK $leaf
    } elseif {[dict exists $reference const]} {
      error "ECO: constant inputs are not handled ($name/$pin)"
    } else {
      connect_pin $inst $pin [tap_or_clone [base_net $reference] $xy]
    }
  }
}

# Pins that move to new nets
foreach rewire [dict get $plan rewires] {
  set inst [$block findInst [db_name [dict get $rewire inst]]]
  set reference [dict get $rewire ref]
  if {[dict exists $reference new]} {
    set net [new_net [dict get $reference new]]
  } else {
    set net [tap_or_clone [base_net $reference] [inst_xy $inst]]
  }
  connect_pin $inst [dict get $rewire pin] $net
  record rewire [dict get $rewire inst]/[dict get $rewire pin] [$net getName]
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate whose output drives nothing but antenna diodes goes, and so do its
# diodes, until no such gate is left
set removed_gates {}
set work [dict keys $changed_nets]
while {[llength $work]} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  set live 0
  foreach load $loads {
    if {![string match sg13g2_antennanp* [[[$load getInst] getMaster] getName]]} { set live 1 }
  }
  if {$live || $driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *dfrbp* $master] || [string match *slgcp* $master] || ![string match sg13g2_* $master]} continue
  if {[lsearch -exact $added $inst] >= 0} { error "ECO: new cell [$inst getName] drives nothing" }
  foreach load $loads {
    lappend removed_gates [[$load getInst] getName]
    odb::dbInst_destroy [$load getInst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend work [[$iterm getNet] getName]
    }
  }
  lappend removed_gates [$inst getName]
  odb::dbInst_destroy $inst
  dict unset changed_nets $name
  odb::dbNet_destroy $net
}
record gates_removed [llength $removed_gates]
set gate_file [open [file join $::env(RESULTS_DIR) eco_removed_gates.txt] w]
puts $gate_file [join [lsort $removed_gates] \n]
close $gate_file

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each new flip-flop goes into its clock's chain directly after the scan cell
# nearest to it, so the new scan wiring stays short and the chain map grows
# by one cell
set chains {}
set chain_file [open [file join $::env(ECO_BASE_RESULTS) scan_chains.txt]]
foreach line [split [read $chain_file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "ECO: chain map line: $line" }
  lappend chains [list $chain $position $name]
}
close $chain_file

foreach cell $cells {
  if {[dict get $cell kind] ne "register"} continue
  set name [db_name [dict get [dict get $cell entry] name]]
  set inst [$block findInst $name]
  set xy [inst_xy $inst]
  lassign [clock_source [[$inst findITerm CLK] getNet]] port kind

  # Nearest scan cell of the same clock that has a successor in its chain
  set best ""
  set best_distance inf
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain position cell_name
    if {[lindex $chains [expr {$index + 1}] 0] != $chain} continue
    set candidate [$block findInst $cell_name]
    if {$candidate eq "NULL"} { error "ECO: scan cell $cell_name is not in the final database" }
    if {[lindex [clock_source [[$candidate findITerm D] getNet]] 0] in {rst_core_n rst_axil_n}} continue
    set gap [distance [inst_xy $candidate] $xy]
    if {$gap >= $best_distance} continue
    if {[lindex [clock_source [[$candidate findITerm CLK] getNet]] 0] ne $port} continue
    set best $index
    set best_distance $gap
  }
  lassign [lindex $chains $best] chain position previous_name
  set next_name [lindex $chains [expr {$best + 1}] 2]
  set next [$block findInst $next_name]

  # The new cell takes the successor's scan input net, and the successor
  # the new cell's output
  set scan_net [[$next findITerm SCD] getNet]
  connect_pin $inst SCD $scan_net
  connect_pin $next SCD [[$inst findITerm Q] getNet]
  connect_pin $inst SCE [tap_or_clone [[$block findBTerm scan_en] getNet] $xy]
  record scan $name chain $chain after $previous_name before $next_name [format %.1f [expr {$best_distance / double($dbu)}]] um
  set chains [linsert $chains [expr {$best + 1}] [list $chain x $name]]
}

# Chain map with the new cells
set map [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set position 0
set last ""
foreach entry $chains {
  lassign $entry chain index name
  if {$chain ne $last} { set position 0; set last $chain }
  puts $map "$chain $position $name"
  incr position
}
close $map
save 7_2_eco_connect.odb

# ----------------------------------------------------------------------------
# Repair before routing, base locked
# ----------------------------------------------------------------------------

# Only the new cells and the nets that the change made or loaded may change:
# every other cell and net is held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# Nets that a base cell drives stay held too: their new loads were taken
# where the signal had fanout to spare
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [driver_of $net]
  if {[dict exists $changed_nets [$net getName]] && $driver ne "" &&
      ![dict exists $base_places [[$driver getInst] getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}

estimate_parasitics -placement
# A repair that would buffer ahead of a held base pin stops with an error;
# what it leaves is judged after routing
if {[catch {repair_design -slew_margin 40 -cap_margin 20 -verbose} message]} {
  record repair_design_stopped $message
}
hold_test_pins
# Setup with the base margin of the tree and global-route stages, which
# sizes and buffers only what the ECO added
if {[catch {repair_timing -setup -setup_margin 0.4 -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
  record repair_setup_stopped $message
}
if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
  record repair_hold_stopped $message
}
set ::env(HOLD_SLACK_MARGIN) 0.05
if {[catch {repair_shift_hold} message]} {
  record repair_shift_hold_stopped $message
}
free_test_pins

set locked {}
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[lsearch -exact $added $inst] < 0} {
    lappend repaired [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
record repair_cells [llength $repaired] $repaired
foreach object $held { $object setDoNotTouch 0 }

# No base cell moves
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  lassign [dict get $base_places $name] master x y status
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
  if {$master ne [[$inst getMaster] getName]} { record resized $name $master [[$inst getMaster] getName] }
}
record cells_moved [llength $moved] $moved
if {[llength $moved]} { error "ECO: base cells moved: [lrange $moved 0 9]" }

hold_test_pins
report_worst_slack -max
report_worst_slack -min
free_test_pins

record filler_removed [llength $removed_filler]
set filler_file [open [file join $::env(RESULTS_DIR) eco_removed_filler.txt] w]
puts $filler_file [join [lsort $removed_filler] \n]
close $filler_file

# The new cells, whose pins the routing step keeps clear
set cell_file [open [file join $::env(RESULTS_DIR) eco_new_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]]} { puts $cell_file [$inst getName] }
}
close $cell_file

# The nets whose pins changed, for the routing step
set changed_file [open [file join $::env(RESULTS_DIR) eco_changed_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} { puts $changed_file $name }
}
close $changed_file
# Each leaf's sinks with their clock arrival before the change, on
# placement estimates, for the report after routing
set leaf_file [open [file join $::env(RESULTS_DIR) eco_clock_leaves.txt] w]
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set before [expr {[dict exists $arrivals_before $pin_name] ? [dict get $arrivals_before $pin_name] : "new"}]
    puts $leaf_file "[$leaf getName] $pin_name $before"
  }
}
close $leaf_file
write_db [file join $::env(RESULTS_DIR) 7_3_eco_repair.odb]
record database 7_3_eco_repair.odb
close $log
