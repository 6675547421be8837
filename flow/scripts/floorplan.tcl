# ============================================================================
# floorplan.tcl  Block outline from the synthesized area
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

# Buffers come from ABC alone and are removed before placement, so they do
# not count towards the outline.
set cell_area  0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# Width in whole sites (0.48 um), height in whole rows (3.78 um). The margins
# are whole numbers of sites and rows, and of Metal2 and Metal3 tracks, so
# the core origin and the macros placed from it stay on every grid.
set site_width  0.48
set row_height  3.78
set margin_x    10.08
set margin_y    11.34
set aspect      1.4

if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $::env(CORE_TARGET_UTIL)}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
