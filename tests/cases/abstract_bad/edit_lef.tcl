# ============================================================================
# edit_lef.tcl  LEF copy with a south AXI4-Lite pin and TopMetal2 OBS
# ============================================================================

# Usage: tclsh tests/cases/abstract_bad/edit_lef.tcl swordfish_demod.lef bad.lef

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# s_axil_rdata[0] on the south edge
set moved "PIN s_axil_rdata\[0\]\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;\n        RECT  599.9 0 600.1 1 ;\n    END\n  END s_axil_rdata\[0\]"
set count [regsub {PIN s_axil_rdata\[0\]\n.*?END s_axil_rdata\[0\]} $text $moved text]

# One TopMetal2 obstruction over the southwest corner
incr count [regsub {(\n  OBS\n)} $text "\\1    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n" text]

if {$count != 2} {
  puts stderr "edit_lef.tcl: made $count of 2 edits in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file $text
close $file
