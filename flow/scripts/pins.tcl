# ============================================================================
# pins.tcl  Port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Pins from a start point along an edge, on a whole number of tracks. A pin
# is centred on its location, so it is pushed inside the die edge.
proc place_edge_pins {edge names start step} {
  set block  [ord::get_db_block]
  set die_ux [expr {[[$block getDieArea] xMax] / double([$block getDefUnits])}]
  set die_uy [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0.0 $position]     -pin_size {1.0 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $die_ux $position] -pin_size {1.0 0.2} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_uy] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# ----------------------------------------------------------------------------
# West edge: clocks and resets, scan, samples
# ----------------------------------------------------------------------------

# Clocks and resets at the southwest corner, where the clock generator sits
set next [place_edge_pins west {clk_core clk_axil rst_core_n rst_axil_n} \
  [expr {$core_ly + 10.08}] 4.2]

set scan_ports [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
place_edge_pins west $scan_ports [expr {$next + 21.0}] 4.2

# Samples centred on the logic band above the traceback strip
set traceback_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set band_ly [expr {$core_ly + $traceback_height}]
set band_uy [expr {$core_uy - 3 * $traceback_height - 100.0}]
set band_centre [expr {($band_ly + $band_uy) / 2.0}]

set sample_ports [port_names {s_axis_sample_tvalid s_axis_sample_tready s_axis_sample_tdata[*]}]
set sample_start [expr {round(($band_centre - 2.1 * [llength $sample_ports]) / 0.42) * 0.42}]
place_edge_pins west $sample_ports $sample_start 4.2

# ----------------------------------------------------------------------------
# East edge: decoder streams between the traceback strip and the delay rows
# ----------------------------------------------------------------------------

set decoder_ports [port_names {m_axis_llr_tvalid m_axis_llr_tready m_axis_llr_tdata[*]
                               s_axis_soft_tvalid s_axis_soft_tready s_axis_soft_tdata[*]}]
set decoder_start [expr {round(($band_centre - 2.1 * [llength $decoder_ports]) / 0.42) * 0.42}]
place_edge_pins east $decoder_ports $decoder_start 4.2

# ----------------------------------------------------------------------------
# North edge: AXI4-Lite, west of the delay rows
# ----------------------------------------------------------------------------

# The delay rows span both macros, the passage and the east opening
set delay_row_width [expr {([[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] +
                            [[[ord::get_db] findMaster RM_IHPSG13_2P_256x16_c2_bm_bist] getWidth]) / double($dbu) + 120.0}]
set delay_row_lx [expr {$core_ux - $delay_row_width}]

set axil_ports [port_names {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set axil_pitch 3.84
set axil_start [expr {round(($core_lx + $delay_row_lx - $axil_pitch * [llength $axil_ports]) / 2.0 / 0.48) * 0.48}]
place_edge_pins north $axil_ports $axil_start $axil_pitch
