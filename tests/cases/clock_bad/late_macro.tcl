# ============================================================================
# late_macro.tcl  Copy with one macro clocked behind a delay cell
# ============================================================================

# Usage: DB=4_cts.odb OUT=bad.odb openroad -exit tests/cases/clock_bad/late_macro.tcl

read_db $::env(DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The first macro by name. A delay cell (about 0.6 ns at the slow corner)
# goes ahead of its clock pins, one for each net that they hang on.
set macros [dict create]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  dict set macros [get_full_name $cell] $cell
}
if {![dict size $macros]} { error "late_macro: no macro in $::env(DB)" }
set name [lindex [lsort [dict keys $macros]] 0]

set nets [dict create]
foreach pin [get_pins -of_objects [dict get $macros $name] -filter "is_register_clock"] {
  dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set stage 0
dict for {net pins} $nets {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
    -buffer_name clock_bad_macro_$stage -net_name clock_bad_macro_$stage
  incr stage
}
puts "late_macro: $name"
write_db $::env(OUT)
