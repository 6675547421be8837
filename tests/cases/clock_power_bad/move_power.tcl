# ============================================================================
# move_power.tcl  Clock buffer's power booked to a closed spare gate
# ============================================================================

# Usage: TABLE=power/instances.tsv OUT=bad.tsv tclsh tests/cases/clock_power_bad/move_power.tcl

set file [open $::env(TABLE)]
gets $file header
set rows {}
while {[gets $file line] >= 0} { lappend rows [split $line \t] }
close $file

# Largest clock buffer of the tree, and the first spare gate by name whose
# output does not switch
set buffer ""
set buffer_watts 0.0
set spares {}
foreach row $rows {
  lassign $row name cell internal switching leakage total
  if {[regexp {^clock_} $name] && [regexp {^sg13g2_buf_} $cell] && $total > $buffer_watts} {
    set buffer $name
    set buffer_watts $total
  }
  if {[regexp {^spare_[0-9]+_gate_(core|axil)$} $name] && $switching == 0} { lappend spares $name }
}
if {$buffer eq ""} { error "move_power: no clock buffer in $::env(TABLE)" }
if {![llength $spares]} { error "move_power: no spare gate without switching power in $::env(TABLE)" }
set spare [lindex [lsort $spares] 0]

# The buffer keeps its row at zero, so only the split's sum can catch it
foreach row $rows {
  if {[lindex $row 0] eq $buffer} { set moved [lrange $row 2 4] }
}
set out [open $::env(OUT) w]
puts $out $header
foreach row $rows {
  lassign $row name cell internal switching leakage total
  if {$name eq $buffer} {
    set row [list $name $cell 0.0 0.0 0.0 0.0]
  } elseif {$name eq $spare} {
    set parts [lmap value [list $internal $switching $leakage] add $moved { expr {$value + $add} }]
    set row [list $name $cell {*}$parts [tcl::mathop::+ {*}$parts]]
  }
  puts $out [join $row \t]
}
close $out

puts [format "move_power: %.4f mW moved from %s to %s" [expr {$buffer_watts * 1e3}] $buffer $spare]
