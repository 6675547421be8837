# ============================================================================
# edit_db.tcl  Copy of revision 3's database with a cell and TopMetal1 changed
# ============================================================================

# Usage: DB=6_final.odb OUT=bad.odb openroad -exit tests/cases/eco_guard_bad/edit_db.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set edits 0

# One free spare inverter moved by one site to the right, and one spare
# NAND gate swapped to the one-drive NOR of the same row height
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$edits == 0 && [regexp {^spare_\d+_inv0$} $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    puts "edit_db: moved $name by one site"
    incr edits
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_nand20$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
    puts "edit_db: resized [$inst getName] to sg13g2_nor2_1"
    incr edits
    break
  }
}

# One TopMetal1 rectangle added to the ground grid
set net [$block findNet VSS]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set swire [lindex [$net getSWires] 0]
set die [$block getDieArea]
odb::dbSBox_create $swire $layer [$die xMin] [$die yMin] [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 10000}] STRIPE
puts "edit_db: TopMetal1 rectangle added to VSS"
incr edits

if {$edits != 3} {
  puts stderr "edit_db: made $edits of 3 edits"
  exit 1
}
write_db $::env(OUT)
