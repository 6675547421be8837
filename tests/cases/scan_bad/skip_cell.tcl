# ============================================================================
# skip_cell.tcl  Netlist copy with one cell left out of chain 3
# ============================================================================

# Usage: tclsh tests/cases/scan_bad/skip_cell.tcl NETLIST CHAIN_LIST OUT

lassign $argv netlist chain_list out
set chain    3
set position 100

# The cell at the position and the one before it
set file [open $chain_list]
while {[gets $file line] >= 0} {
  lassign $line index place name
  if {$index == $chain && $place == $position - 1} { set skipped $name }
  if {$index == $chain && $place == $position}     { set target $name }
}
close $file

set file [open $netlist]
set text [read $file]
close $file

# Names with brackets or dots are escaped in the netlist
proc statement {text name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    set at [string first " $name (" $text]
  } else {
    set at [string first " \\$name  (" $text]
  }
  if {$at < 0} { error "no instance $name" }
  return [list $at [expr {[string first ";" $text $at] + 1}]]
}

# The target's scan input takes the skipped cell's scan input
lassign [statement $text $skipped] start end
regexp {\.SCD\(([^)]*)\)} [string range $text $start $end] -> bypass
lassign [statement $text $target] start end
set cell [string range $text $start $end]
regsub {\.SCD\([^)]*\)} $cell ".SCD($bypass)" broken

puts "chain $chain: $skipped left out, $target takes [string trim $bypass]"
set file [open $out w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
