# ============================================================================
# check_placed.tcl  Macro legality and supply connections after placement
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc verdict {ok text} {
  upvar #0 failures failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 6}] "[llength $macros] macros (6)"

foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $on_grid && $fixed}] "$name inside the core, on the grid and fixed"
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "$overlaps overlapping macro pairs"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "[llength $loose] unconnected supply pins[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------

set legal [expr {![catch {check_placement} message]}]
verdict $legal "check_placement[expr {$legal ? "" : ": $message"}]"

puts "[expr {$failures ? {FAIL} : {PASS}}] placement check, $failures failures"
if {$failures} { exit 1 }
