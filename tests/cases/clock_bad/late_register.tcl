# ============================================================================
# late_register.tcl  Final copy with one register clocked 2 ns late
# ============================================================================

# Usage: DB=6_final.odb OUT=bad.odb openroad -exit tests/cases/clock_bad/late_register.tcl

read_db $::env(DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Three delay cells ahead of the clock pin of the first scan register
set register [lindex [lsort [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]] 0]
set loads [get_pins [get_full_name $register]/CLK]
for {set stage 0} {$stage < 3} {incr stage} {
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
    -buffer_name clock_bad_$stage -net_name clock_bad_$stage]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}
write_db $::env(OUT)
