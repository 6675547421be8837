# ============================================================================
# spare_bypass.tcl  Final copy with one spare flip-flop clocked past its gate
# ============================================================================

# Usage: DB=6_final.odb OUT=bad.odb openroad -exit tests/cases/clock_bad/spare_bypass.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# The first spare flip-flop moves to the net that clocks its gate
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop_core$} [$inst getName]]} { lappend flops [$inst getName] }
}
set flops [lsort $flops]
if {![llength $flops]} { error "spare_bypass: no spare flip-flop in $::env(DB)" }
set flop [$block findInst [lindex $flops 0]]
regexp {^spare_([0-9]+)_} [$flop getName] -> group
set leaf [[[$block findInst spare_${group}_gate_core] findITerm CLK] getNet]
$flop setDoNotTouch 0
[$flop findITerm CLK] connect $leaf
$flop setDoNotTouch 1
puts "spare_bypass: [$flop getName]/CLK on [$leaf getName]"

write_db $::env(OUT)
