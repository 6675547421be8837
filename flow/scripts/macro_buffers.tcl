# ============================================================================
# macro_buffers.tcl  Buffers at the SRAM read-data pins
# ============================================================================

# Sourced after global placement, ahead of the flow's repair and
# legalization. A read-data pin may drive 64 fF, and the placer pulls its
# register towards that register's own fanout: on run 6, B_DOUT[18] of the
# first traceback bank drove a single flop 202 um away. Placement estimated
# 41 fF, the ECO's extraction 50 fF (under the 51 fF that repair holds to)
# and sign-off 64.6 fF. Each used read-data pin therefore drives only a
# buffer beside it, and the buffer takes the long wire.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set read_buffer_cell sg13g2_buf_4

# Scan stitching has changed connections since the last estimate, and
# insert_buffer stops on stale parasitics (EST-0104)
estimate_parasitics -placement

# Place just outside the macro edge that the pin sits on, so that the
# legalizer moves the buffer no further than the halo
set edge_offset [expr {2 * $dbu}]

# ----------------------------------------------------------------------------
# Read-data pins
# ----------------------------------------------------------------------------

set buffered 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set macro_box [[sta::sta_to_db_inst $macro] getBBox]
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {![regexp {^[AB]_DOUT\[} [get_property $pin lib_pin_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue

    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [dict create \
      south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}] \
      west  [expr {$x - [$macro_box xMin]}] east  [expr {[$macro_box xMax] - $x}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
      south { set y [expr {[$macro_box yMin] - $edge_offset}] }
      north { set y [expr {[$macro_box yMax] + $edge_offset}] }
      west  { set x [expr {[$macro_box xMin] - $edge_offset}] }
      east  { set x [expr {[$macro_box xMax] + $edge_offset}] }
    }

    # insert_buffer crashes without both names, and appends a number to each
    insert_buffer -buffer_cell $read_buffer_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_read_buffer -net_name macro_read_data

    # The pin's own net is kept, so that timing repair can't take the
    # buffer out again. The buffer may still be resized.
    [sta::sta_to_db_net $net] setDoNotTouch 1
    incr buffered
  }
}
puts "Macro read buffers: $buffered inserted"
