# ============================================================================
# check_abstract.tcl  Block LEF held to the outline and pin plan
# ============================================================================

# Usage: DB=6_final.odb LEF=swordfish_demod.lef openroad -exit scripts/check_abstract.tcl

set failures 0
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}

# The routed database gives the die, the core and the macro rows. The LEF
# is read into a library of its own, as a chip's database would read it.
read_db $::env(DB)
read_lef -library $::env(LEF)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL no MACRO [$block getName] in $::env(LEF)"
  exit 1
}
set lef_dbu [expr {double([[$master getLib] getDbUnitsPerMicron])}]
proc microns {value} { upvar lef_dbu lef_dbu; return [expr {$value / $lef_dbu}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
verdict [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
  [format "SIZE %.3f x %.3f um (die %.3f x %.3f)" $width $height $die_width $die_height]
verdict [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType] (BLOCK)"
verdict [expr {[$master getOrigin] eq {0 0}}] "ORIGIN [$master getOrigin] (0 0)"

# ----------------------------------------------------------------------------
# Macro rows from the database
# ----------------------------------------------------------------------------

set traceback_uy 0.0
set delay_ly $die_height
set delay_lx $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_detector.* [$inst getName]]} {
    set traceback_uy [expr {max($traceback_uy, [$box yMax] / $dbu)}]
  } else {
    set delay_ly [expr {min($delay_ly, [$box yMin] / $dbu)}]
    set delay_lx [expr {min($delay_lx, [$box xMin] / $dbu)}]
  }
}
puts [format "Macro rows: traceback strip top %.2f, lower delay row bottom %.2f, delay rows west end %.2f um" \
  $traceback_uy $delay_ly $delay_lx]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Edge, layers and centre of every shape of a pin
proc pin_shapes {mterm} {
  upvar lef_dbu lef_dbu width width height height
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lx [expr {[$box xMin] / $lef_dbu}]
      set ly [expr {[$box yMin] / $lef_dbu}]
      set ux [expr {[$box xMax] / $lef_dbu}]
      set uy [expr {[$box yMax] / $lef_dbu}]
      set edges {}
      if {$lx < 0.0005}                { lappend edges west }
      if {abs($ux - $width) < 0.0005}  { lappend edges east }
      if {$ly < 0.0005}                { lappend edges south }
      if {abs($uy - $height) < 0.0005} { lappend edges north }
      set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "inside"}]
      lappend shapes [list $edge [[$box getTechLayer] getName] [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
    }
  }
  return $shapes
}

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
  } else {
    dict set signals [$mterm getName] [pin_shapes $mterm]
  }
}

set lowest_sample $height
dict for {name shapes} $signals {
  if {![string match s_axis_sample_* $name]} continue
  foreach shape $shapes { set lowest_sample [expr {min($lowest_sample, [lindex $shape 3])}] }
}

set rules [list \
  "clocks and resets on the west edge at the southwest corner" {clk_* rst_*} west Metal3 \
    {$y <= $core_ly + 100.0} \
  "samples on the west edge" {s_axis_sample_*} west Metal3 \
    {1} \
  "scan on the west edge, south of the samples" {scan_* test_mode} west Metal3 \
    {$y < $lowest_sample} \
  "LLRs and soft symbols on the east edge, between the south strip and the delay rows" \
    {m_axis_llr_* s_axis_soft_*} east Metal3 \
    {$y > $traceback_uy && $y < $delay_ly} \
  "AXI4-Lite on the north edge, west of the delay rows" {s_axil_*} north Metal2 \
    {$x < $delay_lx}]

set ruled {}
foreach {text patterns edge layer rule} $rules {
  set members {}
  set wrong {}
  dict for {name shapes} $signals {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    lappend members $name
    dict set ruled $name 1
    set ok [expr {[llength $shapes] > 0}]
    foreach shape $shapes {
      lassign $shape shape_edge shape_layer x y
      if {$shape_edge ne $edge || $shape_layer ne $layer || ![expr $rule]} { set ok 0 }
    }
    if {!$ok} { lappend wrong "$name ([join [lsort -unique [lmap shape $shapes { lrange $shape 0 1 }]] {, }])" }
  }
  verdict [expr {[llength $members] > 0 && [llength $wrong] == 0}] \
    "$text on $layer, [llength $members] pins[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 3] {, }]" : ""}]"
}

set unruled [lmap name [dict keys $signals] { if {[dict exists $ruled $name]} continue; set name }]
verdict [expr {[llength $unruled] == 0}] "[llength $unruled] signal pins under no rule[expr {[llength $unruled] ? ": [join [lrange $unruled 0 3] {, }]" : ""}]"

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set missing [lmap name $ports { if {[dict exists $signals $name]} continue; set name }]
set extra   [lmap name [dict keys $signals] { if {$name in $ports} continue; set name }]
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $signals] signal pins for [llength $ports] ports of the database[expr {[llength $missing] ? ", missing: [join [lrange $missing 0 3] {, }]" : ""}][expr {[llength $extra] ? ", extra: [join [lrange $extra 0 3] {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Pin listing by edge and layer
# ----------------------------------------------------------------------------

# Bus bits are folded into name[high:low] where their indices run unbroken
proc name_groups {names} {
  set buses [dict create]
  set groups {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend groups $name
    }
  }
  dict for {base indices} $buses {
    set indices [lsort -integer $indices]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 == [llength $indices]} {
      lappend groups "$base\[$high:$low\]"
    } else {
      lappend groups "$base\[[join $indices ,]\]"
    }
  }
  return $groups
}

set placed [dict create]
dict for {name shapes} $signals {
  set places [lsort -unique [lmap shape $shapes { lrange $shape 0 1 }]]
  if {[llength $places] == 0} { set places {{none none}} }
  foreach place $places {
    lassign $place edge layer
    dict lappend placed "$edge $layer" $name
    foreach shape $shapes {
      if {[lrange $shape 0 1] ne $place} continue
      set along [expr {$edge in {west east} ? [lindex $shape 3] : [lindex $shape 2]}]
      dict lappend spans "$edge $layer" $along
    }
  }
}
puts ""
puts "Signal pins by edge and layer:"
foreach key [lsort [dict keys $placed]] {
  set along [lsort -real [dict get $spans $key]]
  set axis [expr {[lindex $key 0] in {west east} ? "y" : "x"}]
  puts [format "  %-6s %-10s %4d pins  %s %.2f to %.2f um" {*}$key [llength [dict get $placed $key]] \
    $axis [lindex $along 0] [lindex $along end]]
  foreach group [name_groups [dict get $placed $key]] { puts "           $group" }
}
puts ""

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    verdict 0 "$name missing"
    continue
  }
  set layers {}
  set straps 0
  set short 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
      if {[$box getDY] <= [$box getDX] || [microns [$box yMin]] > $core_ly || [microns [$box yMax]] < $core_uy} { incr short }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {[$mterm getSigType] eq $use && $layers eq "TopMetal1" && $straps > 0 && $short == 0}] \
    "$name USE [$mterm getSigType] ($use), $straps shapes on [join $layers {, }] (TopMetal1 straps over the core height)[expr {$short ? ", $short not" : ""}]"
}
set others [lmap mterm $supplies { if {[$mterm getName] in {VDD VSS}} continue; $mterm getName }]
verdict [expr {[llength $others] == 0}] "[llength $others] other supply pins[expr {[llength $others] ? ": $others" : ""}]"

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------

set obstruction_layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "OBS layers: [join $obstruction_layers {, }]"
set top_obstructions 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_obstructions }
}
set top_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend top_pins [$mterm getName] }
    }
  }
}
verdict [expr {$top_obstructions == 0 && [llength $top_pins] == 0}] \
  "TopMetal2 free: $top_obstructions OBS shapes, [llength $top_pins] pin shapes[expr {[llength $top_pins] ? " ([join [lsort -unique $top_pins] {, }])" : ""}]"

puts "[expr {$failures ? {FAIL} : {PASS}}] abstract check of $::env(LEF), $failures failures"
exit [expr {$failures ? 1 : 0}]
