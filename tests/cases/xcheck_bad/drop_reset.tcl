# ============================================================================
# drop_reset.tcl  Netlist copy whose bvalid register has no reset
# ============================================================================

# Usage: tclsh tests/cases/xcheck_bad/drop_reset.tcl NETLIST OUT

lassign $argv netlist out
set file [open $netlist]
set text [read $file]
close $file

# The statement of the cell whose output pin drives a net
proc driver {text net} {
  foreach pin {X Y Q} {
    set at [string first ".$pin\($net\)" $text]
    if {$at >= 0} {
      set start [expr {[string last ";\n" $text $at] + 2}]
      set end [expr {[string first ";" $text $at] + 1}]
      return [list $start $end]
    }
  }
  error "no driver of $net"
}

# Trace the port back through buffers to its register
set net s_axil_bvalid
while 1 {
  lassign [driver $text $net] start end
  set cell [string range $text $start $end]
  regexp {^\s*(\S+)} $cell -> master
  if {![string match sg13g2_buf_* $master]} break
  regexp {\.A\(([^)]*)\)} $cell -> net
}
if {![string match sg13g2_*dfrbp* $master]} {
  error "s_axil_bvalid comes from $master, not a register"
}

# Reset pin tied inactive
regsub {\.RESET_B\([^)]*\)} $cell {.RESET_B(1'b1)} broken
puts "[string trim [lindex [split $cell "("] 0]]: RESET_B tied high"
set file [open $out w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
