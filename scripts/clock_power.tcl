# ============================================================================
# clock_power.tcl  Clock network power by component
# ============================================================================

# Usage, on sign-off's instance power:
#   DB=final.odb SPEF=typ_1p20V_25C.spef POWER_TABLE=power/instances.tsv
#   SIGNOFF_REPORT=report.json openroad -exit scripts/clock_power.tcl
# or as an estimate on a flow database (SPEF optional, else placement RC):
#   DB=4_cts.odb ACTIVITY=activity.tcl [SPEF=...] [SIGNOFF_REPORT=...]
#   openroad -exit scripts/clock_power.tcl

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
  if {![file readable $::env($variable)]} { fail "$variable: cannot read $::env($variable)" }
  return $::env($variable)
}

proc optional_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { return "" }
  return [input_file $variable]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set table_file    [optional_file POWER_TABLE]
set activity_file [optional_file ACTIVITY]
if {($table_file eq "") == ($activity_file eq "")} {
  fail "give either POWER_TABLE (sign-off's instance power) or ACTIVITY (an estimate)"
}
set source [expr {$table_file ne "" ? "signoff" : "estimate"}]
set database    [input_file DB]
set spef        [expr {$source eq "signoff" ? [input_file SPEF] : [optional_file SPEF]}]
set report_file [expr {$source eq "signoff" ? [input_file SIGNOFF_REPORT] : [optional_file SIGNOFF_REPORT]}]

set reported ""
if {$report_file ne ""} {
  set reader {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["clock_power_mw"])}
  if {[catch {exec python3 -c $reader $report_file} reported] || ![string is double -strict $reported]} {
    fail "$report_file: no figure clock_power_mw ($reported)"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

source $root/scripts/clock_network.tcl
clock_network::walk
set cells $clock_network::cells
set sinks $clock_network::sinks
set nets  $clock_network::nets
if {[dict size $cells] == 0} { fail "no clock cell found below the clock ports" }

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Sign-off counts as clock power every instance with an output pin on a
# clock in the functional mode, with the tree propagated.
set group [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set group [plain [$pin instance]] [$pin instance]
  }
}

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

# name -> {internal switching leakage} in watts
set power [dict create]
set wanted $group
dict for {name cell} $cells { dict set wanted $name [[dict get $cell input] instance] }

if {$source eq "signoff"} {
  set file [open $table_file]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table_file: unexpected header '$header'"
  }
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "$table_file line $line_number: cannot parse '$line'" }
    lassign $fields name master internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { fail "$table_file line $line_number: cannot parse '$line'" }
    }
    if {[dict exists $wanted $name]} {
      dict set power $name [list $internal $switching $leakage]
    }
  }
  close $file
  set power_source "sign-off's instance power ([file tail $table_file])"
} else {
  # Activity as sign-off writes it: one set line per pin or port, and the
  # loop that applies them, which the one below replaces
  set file [open $activity_file]
  set activity [dict create]
  set line_number 0
  set loop ""
  while {[gets $file line] >= 0} {
    incr line_number
    if {$loop ne "" || [string match "foreach \{objects setter\}*" $line]} {
      append loop $line \n
      if {[info complete $loop]} { set loop "" }
      continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$activity_file line $line_number: cannot parse '$line'"
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
  close $file
  if {$loop ne ""} { fail "$activity_file ends inside its loop" }
  if {[dict size $activity] == 0} { fail "$activity_file holds no activity" }

  # Names that the database does not have are skipped
  set annotated 0
  set annotated_pins [dict create]
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      dict set annotated_pins $pin 1
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $name]
      incr annotated
    }
  }

  dict for {name inst} $wanted {
    dict set power $name [lrange [sta::instance_power $inst $scene] 0 2]
  }
  set power_source "OpenSTA instance power with [file tail $activity_file]"
}

dict for {name cell} $cells {
  if {![dict exists $power $name]} { fail "no power for clock cell $name" }
}

# Spare gates, with the clock pins and wire beneath them, are a component of
# their own. A spare gate whose enable is tied low carries no clock on its
# output in the analysis, so sign-off books its own power outside the clock
# group and only its clock pin's load on the net above counts. Such a gate
# is kept in the walk with no power of its own, and its power is reported
# apart.
proc spare_cell {name} {
  return [regexp {^spare_[0-9]+_gate_(core|axil)$} $name]
}
set closed_spares [dict create]
set closed_watts 0.0
dict for {name cell} $cells {
  if {![spare_cell $name] || [dict exists $group $name]} continue
  dict set closed_spares $name 1
  set closed_watts [expr {$closed_watts + [tcl::mathop::+ {*}[dict get $power $name]]}]
  dict set power $name {0.0 0.0 0.0}
}

proc watts {name part} {
  return [lindex [dict get $::power $name] [lsearch {internal switching leakage} $part]]
}

# Clock-network pins with annotated activity
if {$source eq "estimate"} {
  set network_pins [dict keys $sinks]
  dict for {name cell} $cells {
    lappend network_pins [dict get $cell input]
    if {[dict get $cell net] ne "NULL"} { lappend network_pins [dict get $cell output] }
  }
  set network_annotated 0
  foreach pin $network_pins {
    if {[dict exists $annotated_pins $pin]} { incr network_annotated }
  }
}

# ----------------------------------------------------------------------------
# Switching power split by capacitance
# ----------------------------------------------------------------------------

# The switching power of a clock cell's output goes to its net's wire and
# to each pin on it, in proportion to capacitance. A clock cell's figure
# is its internal and leakage power and the share of its clock input.
set input_share [dict create]
set sink_share  [dict create]
set wire_share  [dict create]
dict for {net driver} $nets {
  set switching [watts $driver switching]
  set total [$net capacitance $scene max]
  set wire  [$net wire_capacitance $scene max]
  set pins  [$net pin_capacitance $scene max]
  if {abs($pins + $wire - $total) > 1e-6 * $total} {
    fail "[get_full_name $net]: pin and wire capacitance do not add up to the net's"
  }
  if {$total <= 0} {
    if {$switching != 0} { fail "[get_full_name $net] draws switching power without capacitance" }
    continue
  }

  # The net's pin capacitance is that of its worse edge, so each pin takes
  # its part of it in proportion to its own larger edge.
  set loads {}
  set sum 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set port [$pin liberty_port]
    if {$port eq "NULL"} { fail "no Liberty for [get_full_name $pin]" }
    set capacitance [$port capacitance $scene max]
    set sum [expr {$sum + $capacitance}]
    lappend loads $pin $capacitance
  }
  if {$sum <= 0 && $pins > 0} { fail "[get_full_name $net]: no load capacitance found" }
  dict set wire_share $net [expr {$switching * $wire / $total}]
  foreach {pin capacitance} $loads {
    set share [expr {$sum > 0 ? $switching * $pins / $total * $capacitance / $sum : 0.0}]
    if {[dict exists $sinks $pin]} {
      dict set sink_share $pin $share
    } else {
      set name [plain [$pin instance]]
      if {![dict exists $cells $name] || [dict get $cells $name input] ne $pin} {
        fail "load [get_full_name $pin] of [get_full_name $net] is neither a sink nor a clock cell"
      }
      dict set input_share $name $share
    }
  }
}

# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

proc role_of {name cell} {
  set master [dict get $cell master]
  if {[spare_cell $name]} { return spare }
  if {[dict get $cell sinks] == 0} { return dummy_load }
  if {[string match sg13g2_slgcp_* $master]} { return clock_gate }
  if {[string match sg13g2_dlygate* $master] || [string match clock_balance* $name]} { return delay_cell }
  regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size
  set kind [dict get {buf buffer inv inverter} $kind]
  return ${kind}_${size}_level_[dict get $cell level]
}

# component -> {count internal switching}, in watts
set components [dict create]
proc add {component count internal switching} {
  upvar #0 components components
  if {![dict exists $components $component]} { dict set components $component {0 0.0 0.0} }
  lassign [dict get $components $component] old_count old_internal old_switching
  dict set components $component [list [expr {$old_count + $count}] \
    [expr {$old_internal + $internal}] [expr {$old_switching + $switching}]]
}

# Clock cells
set figure [dict create]
set by_master [dict create]
set spare_parts [dict create gates 0.0 pins 0.0 wire 0.0]
dict for {name cell} $cells {
  set own [expr {[watts $name internal] + [watts $name leakage]}]
  set input [expr {[dict exists $input_share $name] ? [dict get $input_share $name] : 0.0}]
  dict set figure $name [expr {$own + $input}]
  add [role_of $name $cell] 1 $own $input
  if {[spare_cell $name]} { dict set spare_parts gates [expr {[dict get $spare_parts gates] + $own + $input}] }
  set master [dict get $cell master]
  dict lappend by_master $master [list $own $input]
}
dict for {pin sink} $sinks {
  set share [expr {[dict exists $sink_share $pin] ? [dict get $sink_share $pin] : 0.0}]
  if {[spare_cell [dict get $sink gate]]} {
    add spare 0 0.0 $share
    dict set spare_parts pins [expr {[dict get $spare_parts pins] + $share}]
  } else {
    add sink_[dict get $sink kind] 1 0.0 $share
  }
}
dict for {net share} $wire_share {
  if {[spare_cell [dict get $nets $net]]} {
    add spare 0 0.0 $share
    dict set spare_parts wire [expr {[dict get $spare_parts wire] + $share}]
  } else {
    add wire 1 0.0 $share
  }
}

set network 0.0
dict for {component values} $components {
  set network [expr {$network + [lindex $values 1] + [lindex $values 2]}]
}

# Trunk (down to the tap buffers), the tree below the taps, and the gates
# with everything beneath them
proc part_of {cell} {
  if {[dict get $cell below] ne ""} { return gated }
  if {[dict get $cell driver] eq "" || [dict get $::cells [dict get $cell driver] tap] eq ""} { return trunk }
  return below_taps
}
set parts [dict create trunk {0 0.0} below_taps {0 0.0} gated {0 0.0}]
proc add_part {part count watts} {
  upvar #0 parts parts
  lassign [dict get $parts $part] old_count old_watts
  dict set parts $part [list [expr {$old_count + $count}] [expr {$old_watts + $watts}]]
}
dict for {name cell} $cells {
  add_part [part_of $cell] 1 [dict get $figure $name]
}
dict for {net share} $wire_share {
  set driver [dict get $cells [dict get $nets $net]]
  set part [part_of $driver]
  if {$part eq "trunk" && [dict get $driver tap] ne ""} { set part below_taps }
  add_part $part 0 $share
}
dict for {pin share} $sink_share {
  set sink [dict get $sinks $pin]
  if {[dict get $sink gate] ne ""} {
    add_part gated 0 $share
  } elseif {[dict get $sink tap] ne ""} {
    add_part below_taps 0 $share
  } else {
    add_part trunk 0 $share
  }
}

# Order: sinks, wire, buffers by size and level, gates, delay, dummy loads,
# spares
proc component_order {a b} {
  set rank {sink_flop 0 sink_sram 1 sink_other 2 wire 3 buffer 4 inverter 5 clock_gate 6 delay_cell 7 dummy_load 8
            spare 9}
  foreach name [list $a $b] key {ka kb} {
    if {[regexp {^(buffer|inverter)_([0-9]+)_level_([0-9]+)$} $name -> kind size level]} {
      set $key [list [dict get $rank $kind] [expr {-$size}] $level]
    } else {
      set $key [list [dict get $rank $name] 0 0]
    }
  }
  foreach x $ka y $kb {
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

set labels {
  sink_flop  "Register clock pins"
  sink_sram  "SRAM clock pins"
  sink_other "Other pins on clock nets"
  wire       "Clock wire (nets)"
  clock_gate "Clock gates"
  delay_cell "Delay cells"
  dummy_load "Dummy loads"
  spare      "Spare gates and beneath"
}

proc mw {watts} {
  set value [format %.4f [expr {$watts * 1e3}]]
  if {$value == 0} { return 0.0000 }
  return $value
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "Clock network power at the typical corner"
puts "  database    $database"
puts "  parasitics  $parasitics"
puts "  power       $power_source"
if {$source eq "estimate"} {
  puts "  activity    $annotated pins and ports annotated, $network_annotated of [llength $network_pins] clock-network pins"
}
puts ""
puts "A clock cell's power holds its internal and leakage power and the switching"
puts "power of its clock input. The switching power of each clock net is split over"
puts "its wire and pins by capacitance."
puts ""
puts [format "%-30s %7s %12s %12s %10s %7s" component count internal_mW switching_mW total_mW share]
set ordered [lsort -command component_order [dict keys $components]]
foreach component $ordered {
  lassign [dict get $components $component] count internal switching
  if {[dict exists $labels $component]} {
    set label [dict get $labels $component]
  } else {
    regexp {^(buffer|inverter)_([0-9]+)_level_([0-9]+)$} $component -> kind size level
    set label "[dict get {buffer buf inverter inv} $kind]_$size at level $level"
  }
  puts [format "%-30s %7d %12.4f %12.4f %10.4f %6.1f%%" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}] \
    [expr {100.0 * ($internal + $switching) / $network}]]
}
puts [format "%-30s %7d %12s %12s %10.4f" "Clock network" [dict size $cells] "" "" [expr {$network * 1e3}]]

puts [format "Spares: gates %.4f mW, flip-flop clock pins %.4f mW, wire %.4f mW" \
  {*}[lmap part {gates pins wire} { expr {[dict get $spare_parts $part] * 1e3} }]]
puts [format "Spare gates with no clock on their output, outside the network: %d, %.4f mW of their own" \
  [dict size $closed_spares] [expr {$closed_watts * 1e3}]]

puts ""
puts "By place in the tree (cells, with the wire and pins that they drive)"
foreach {part label} {trunk "Trunk and tap buffers" below_taps "Below the taps, ungated" gated "Clock gates and beneath"} {
  lassign [dict get $parts $part] count watts
  puts [format "%-30s %7d %12s %12s %10.4f %6.1f%%" $label $count "" "" [expr {$watts * 1e3}] \
    [expr {100.0 * $watts / $network}]]
}

# Buffers by level, one column per size
set sizes {}
set levels {}
foreach component $ordered {
  if {[regexp {^buffer_([0-9]+)_level_([0-9]+)$} $component -> size level]} {
    if {$size ni $sizes} { lappend sizes $size }
    if {$level ni $levels} { lappend levels $level }
  }
}
set sizes  [lsort -integer -decreasing $sizes]
set levels [lsort -integer $levels]
puts ""
puts "Buffers by level and size (count and mW)"
set heading [format "%-6s" level]
foreach size $sizes { append heading [format " %16s" buf_$size] }
puts $heading
foreach level $levels {
  set row [format "%-6d" $level]
  foreach size $sizes {
    set key buffer_${size}_level_$level
    if {[dict exists $components $key]} {
      lassign [dict get $components $key] count internal switching
      append row [format " %6d %9.4f" $count [expr {($internal + $switching) * 1e3}]]
    } else {
      append row [format " %16s" ""]
    }
  }
  puts $row
}

# Clock cells by size
puts ""
puts "Clock cells by size"
puts [format "%-24s %7s %12s %12s %10s" cell count own_mW input_mW total_mW]
set masters {}
dict for {master values} $by_master {
  set own 0.0
  set input 0.0
  foreach value $values {
    set own   [expr {$own + [lindex $value 0]}]
    set input [expr {$input + [lindex $value 1]}]
  }
  lappend masters [list $master [llength $values] $own $input]
}
set masters [lsort -real -decreasing -index 2 $masters]
foreach row $masters {
  lassign $row master count own input
  puts [format "%-24s %7d %12.4f %12.4f %10.4f" $master $count [expr {$own * 1e3}] \
    [expr {$input * 1e3}] [expr {($own + $input) * 1e3}]]
}

# Clock gates: the cells, wire and sinks beneath each
set gate_watts [dict create]
set gate_sinks [dict create]
set gate_cells [dict create]
dict for {name cell} $cells {
  if {[string match sg13g2_slgcp_* [dict get $cell master]]} {
    dict set gate_watts $name [dict get $figure $name]
    dict set gate_sinks $name 0
    dict set gate_cells $name {}
  }
}
set nested 0
dict for {name cell} $cells {
  set gate [dict get $cell gate]
  if {$gate eq ""} continue
  if {[dict exists $gate_watts $name]} { incr nested }
  dict set gate_watts $gate [expr {[dict get $gate_watts $gate] + [dict get $figure $name]}]
  set under [dict get $gate_cells $gate]
  dict incr under [dict get $cell master]
  dict set gate_cells $gate $under
}
dict for {net share} $wire_share {
  set gate [dict get $cells [dict get $nets $net] below]
  if {$gate ne ""} { dict set gate_watts $gate [expr {[dict get $gate_watts $gate] + $share}] }
}
dict for {pin sink} $sinks {
  set gate [dict get $sink gate]
  if {$gate eq ""} continue
  if {[dict get $sink kind] ne "other"} { dict incr gate_sinks $gate }
  if {[dict exists $sink_share $pin]} {
    dict set gate_watts $gate [expr {[dict get $gate_watts $gate] + [dict get $sink_share $pin]}]
  }
}
set gate_rows {}
dict for {name watts} $gate_watts {
  set count 0
  set sizes {}
  set under [dict get $gate_cells $name]
  foreach master [lsort [dict keys $under]] {
    incr count [dict get $under $master]
    lappend sizes [string map {sg13g2_ {}} $master]=[dict get $under $master]
  }
  lappend gate_rows [list $name [dict get $cells $name level] [dict get $cells $name tap] \
    [dict get $gate_sinks $name] $count $watts [join $sizes ,]]
}
set gate_rows [lsort -real -decreasing -index 5 $gate_rows]
set gated_watts 0.0
set gated_sinks 0
foreach row $gate_rows {
  set gated_watts [expr {$gated_watts + [lindex $row 5]}]
  incr gated_sinks [lindex $row 3]
}
puts ""
puts "Clock gates, largest first: the gate, the cells, wire and sink pins beneath it"
puts [format "%d gates hold %d sinks and draw %.4f mW of the network's %.4f mW" [llength $gate_rows] \
  $gated_sinks [expr {$gated_watts * 1e3}] [expr {$network * 1e3}]]
if {$nested} { puts "($nested gates sit below another gate, which counts the gate cell but not what it drives)" }
puts [format "%-62s %5s %-14s %5s %5s %8s  %s" gate level tap sinks cells mW "cells by size"]
foreach row $gate_rows {
  lassign $row name level tap count cell_count watts sizes
  puts [format "%-62s %5d %-14s %5d %5d %8.4f  %s" $name $level [expr {$tap eq "" ? "-" : $tap}] \
    $count $cell_count [expr {$watts * 1e3}] [expr {$sizes eq "" ? "-" : $sizes}]]
}

# ----------------------------------------------------------------------------
# Sign-off's clock group
# ----------------------------------------------------------------------------

set group_watts 0.0
set group_only {}
dict for {name _} $group {
  if {![dict exists $power $name]} { fail "no power for $name of sign-off's clock group" }
  foreach part [dict get $power $name] { set group_watts [expr {$group_watts + $part}] }
  if {![dict exists $cells $name]} { lappend group_only $name }
}
set walked_only {}
dict for {name cell} $cells {
  if {![dict exists $group $name] && ![dict exists $closed_spares $name]} { lappend walked_only $name }
}
puts ""
puts "Sign-off's clock group: [dict size $group] instances with an output on a clock, [mw $group_watts] mW"
puts "  in the group, not in the walk: [llength $group_only] [lrange [lsort $group_only] 0 9]"
puts "  in the walk, not in the group: [llength $walked_only] [lrange [lsort $walked_only] 0 9]"

if {$reported ne ""} {
  puts "  sign-off's clock_power_mw [format %.4f $reported], clock network [mw $network],\
    difference [mw [expr {$network - $reported / 1e3}]] mW"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts ""
puts "CLOCK_POWER source $source"
foreach component $ordered {
  lassign [dict get $components $component] count internal switching
  puts "CLOCK_POWER component $component count $count mw [mw [expr {$internal + $switching}]]"
}
puts "CLOCK_POWER total count [dict size $cells] mw [mw $network]"
puts "CLOCK_POWER spare gates mw [mw [dict get $spare_parts gates]] pins mw [mw [dict get $spare_parts pins]]\
  wire mw [mw [dict get $spare_parts wire]]"
puts "CLOCK_POWER spare_closed count [dict size $closed_spares] mw [mw $closed_watts]"
dict for {part values} $parts {
  puts "CLOCK_POWER part $part count [lindex $values 0] mw [mw [lindex $values 1]]"
}
foreach row $masters {
  lassign $row master count own input
  puts "CLOCK_POWER cell $master count $count mw [mw [expr {$own + $input}]]"
}
puts "CLOCK_POWER gated count [llength $gate_rows] sinks $gated_sinks mw [mw $gated_watts]"
foreach row $gate_rows {
  lassign $row name level tap count cell_count watts sizes
  puts "CLOCK_POWER gate $name level $level sinks $count cells $cell_count mw [mw $watts]\
    sizes [expr {$sizes eq "" ? "-" : $sizes}]"
}
if {$source eq "estimate"} {
  puts "CLOCK_POWER activity pins [llength $network_pins] annotated $network_annotated"
}
puts "CLOCK_POWER signoff_group count [dict size $group] mw [mw $group_watts]"
puts "CLOCK_POWER group_only count [llength $group_only]"
puts "CLOCK_POWER walk_only count [llength $walked_only]"
if {$reported ne ""} {
  puts "CLOCK_POWER signoff_report mw [format %.4f $reported]"
  puts "CLOCK_POWER difference mw [mw [expr {$network - $reported / 1e3}]]"
}

# On sign-off's own power the walk must account for its figure exactly
if {$source eq "signoff" && ([llength $group_only] || [llength $walked_only]
                             || abs($network * 1e3 - $reported) > 0.001)} {
  puts "FAIL the clock network does not account for sign-off's clock_power_mw"
  exit 1
}
