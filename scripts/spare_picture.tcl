# ============================================================================
# spare_picture.tcl  Spare groups over the placement, as a PNG
# ============================================================================

# Usage: DB=6_final.odb OUT=runs/img/NAME.png [USED=eco_used_spares.txt]
#        openroad -exit scripts/spare_picture.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# Shapes for the drawing, in um: die, macros, standard cells, spares
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set file [open $::env(USED)]
  foreach line [split [read $file] \n] {
    foreach word $line { dict set used $word 1 }
  }
  close $file
}
set shapes [file rootname $::env(OUT)]_shapes.txt
set out [open $shapes w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set coords "[expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $coords"
  } elseif {[regexp {^spare_[0-9]+_(gate|flop)_} $name]} {
    puts $out "[expr {[dict exists $used $name] ? "used" : "pair"}] $coords"
  } elseif {[regexp {^spare_[0-9]+_} $name]} {
    puts $out "[expr {[dict exists $used $name] ? "used" : "spare"}] $coords"
  } else {
    puts $out "cell $coords"
  }
}
close $out

exec klayout -zz -rd shapes=$shapes -rd target=$::env(OUT) \
  -r [file join [file dirname [info script]] spare_picture.py]
file delete $shapes
