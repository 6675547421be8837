# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# The port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_*    { set net [[$inst findITerm A] getNet] }
      default                        { return "" }
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# SRAM data registers
# ----------------------------------------------------------------------------

# Fixed at the macro pins ahead of the chains, so that the chains are
# ordered by their final places
source [file join [file dirname [info script]] macro_registers.tcl]
macro_registers::place

# ----------------------------------------------------------------------------
# Scan cells by clock
# ----------------------------------------------------------------------------

# A synchronizer's first stage always shifts straight into its second, so no
# chain ends on a first stage and the first stage feeds nothing else.
set units [dict create clk_core {} clk_axil {}]
set second_stages {}
set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lappend cells $inst
  if {[source_port [$inst findITerm D]] in {rst_core_n rst_axil_n}} {
    foreach load [[pin_net $inst Q] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { dict set second_stages [$load getInst] $inst }
    }
  }
}
set first_stages [dict create]
dict for {second first} $second_stages { dict set first_stages $first $second }

foreach inst $cells {
  if {[dict exists $second_stages $inst]} continue
  set clock [source_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 902 "scan cell [$inst getName] has no clock from clk_core or clk_axil"
  }
  set members [list $inst]
  if {[dict exists $first_stages $inst]} { lappend members [dict get $first_stages $inst] }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Lanes about 40 um high, run east and west in turn. An even number of lanes
# brings every chain back to the west edge, where its ports are.
proc snake {units} {
  set dbu [[ord::get_db_block] getDefUnits]
  set ys [lmap unit $units {lindex $unit 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set height [expr {([tcl::mathfunc::max {*}$ys] - $y_min) / double($dbu) + 1.0}]
  set lanes [expr {2 * max(1, round($height / 80.0))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set lane [expr {min($lanes - 1, int(($y - $y_min) / double($dbu) / $height * $lanes))}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Chains 0 to 6 take equal bands of clk_core cells from south to north
set core_units [lsort -integer -index 1 [dict get $units clk_core]]
set per_chain [expr {int(ceil([llength $core_units] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [snake [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [snake [dict get $units clk_axil]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Every scan port keeps a buffer of its own. One is made at the core edge
# beside the pin wherever port buffering left none. Its name carries no
# brackets, because the extracted parasitics and the power analysis escape
# them differently and then lose the buffer's nets.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set loads [[$scan_in getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [pin_net [[lindex $loads 0] getInst] X]
  } else {
    set buffer [port_buffer $scan_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm X] connect $previous
  }

  set length 0
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
      puts $chain_list "$index $length [$inst getName]"
      incr length
    }
  }

  # The tie cell that held the output low in the RTL goes
  set output_net [$scan_out getNet]
  set driver NULL
  foreach pin [$output_net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $previous
  } else {
    set tie_net $output_net
    odb::dbInst_destroy $driver_inst
    set buffer [port_buffer $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output_net
  }
  foreach pin [$tie_net getITerms] {
    if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { odb::dbInst_destroy [$pin getInst] }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }

  puts "Scan: chain $index, [source_port [[lindex $chain 0 2 0] findITerm CLK]], $length cells"
  incr index
}
close $chain_list

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares come after the chains, so that none of them is stitched
source [file join [file dirname [info script]] spares.tcl]
