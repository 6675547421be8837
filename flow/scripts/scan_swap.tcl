# ============================================================================
# scan_swap.tcl  Replace flip-flops by their scan twins
# ============================================================================

# Runs before the power grid, because scan replacement on this kit fails once
# the grid is built. The chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The scan twin has two more pins, so the instance is made again under its
# own name rather than swapped in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  $twin setLocation {*}$location
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flip-flops replaced by scan flip-flops"
