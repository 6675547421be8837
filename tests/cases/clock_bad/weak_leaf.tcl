# ============================================================================
# weak_leaf.tcl  Final copy with one leaf clock buffer weakened
# ============================================================================

# Usage: DB=6_final.odb OUT=bad.odb openroad -exit tests/cases/clock_bad/weak_leaf.tcl

read_db $::env(DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The leaf buffer that drives the most register clock pins
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}
set names {}
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" {clock_* clkbuf_*}] {
  lappend names [get_full_name $buffer]
}
set leaf ""
set most 0
foreach name [lsort $names] {
  set count 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
    if {[dict exists $registers $pin]} { incr count }
  }
  if {$count > $most} {
    set leaf $name
    set most $count
  }
}
puts "Weakened $leaf ([get_property [get_cells $leaf] ref_name], $most register clock pins) to sg13g2_buf_1"
replace_cell [get_cells $leaf] sg13g2_buf_1
write_db $::env(OUT)
