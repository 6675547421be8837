# ============================================================================
# late_output.tcl  Liberty copy with one output arc 0.3 ns late
# ============================================================================

# Usage: tclsh tests/cases/liberty_bad/late_output.tcl swordfish_demod_slow.lib bad.lib

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Every entry of the cell_rise and cell_fall tables of m_axis_llr_tvalid
set start [string first {pin("m_axis_llr_tvalid")} $text]
set end   [string first {pin(} $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  puts stderr "late_output.tcl: no pin m_axis_llr_tvalid in $source"
  exit 1
}
set pin [string range $text $start [expr {$end - 1}]]
set edited ""
set tables 0
while {[regexp -indices {(cell_rise|cell_fall)\(template_1\) \{[^\}]*?values\("([^"]*)"\)} $pin -> - values]} {
  lassign $values first last
  set later [lmap value [split [string range $pin $first $last] ,] { format %.5f [expr {$value + 0.3}] }]
  append edited [string range $pin 0 [expr {$first - 1}]] [join $later ,]
  set pin [string range $pin [expr {$last + 1}] end]
  incr tables
}
append edited $pin
if {$tables != 2} {
  puts stderr "late_output.tcl: changed $tables of 2 tables in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $edited]
close $file
