# ============================================================================
# cts.tcl  Clock trunk, branches, taps and the tree below them
# ============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------

set strip_uy   $core_ly
set rows_lx    $core_ux
set rows_ly    $core_uy
set channel_ly $core_ly
set channel_uy $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_detector.* [$inst getName]]} {
    set strip_uy [expr {max($strip_uy, [$box yMax] / $dbu)}]
    continue
  }
  set rows_lx [expr {min($rows_lx, [$box xMin] / $dbu)}]
  set rows_ly [expr {min($rows_ly, [$box yMin] / $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set channel_ly [expr {max($channel_ly, [$box yMax] / $dbu)}]
  } else {
    set channel_uy [expr {min($channel_uy, [$box yMin] / $dbu)}]
  }
}
set band_centre    [expr {($strip_uy + $rows_ly) / 2.0}]
set channel_centre [expr {($channel_ly + $channel_uy) / 2.0}]
set trunk_x        [expr {$core_lx + 10.0}]
set root_y         [expr {$core_ly + 15.0}]
set mouth_x        [expr {$rows_lx - 10.0}]

puts [format "Clock: band centre %.1f um, channel centre %.1f um, channel mouth %.1f um" \
  $band_centre $channel_centre $rows_lx]

# ----------------------------------------------------------------------------
# Tap regions
# ----------------------------------------------------------------------------

# Four columns over the logic band, split at its centre line, two regions
# north-west of the delay rows and three columns along the delay channel.
set regions {}
set band_width [expr {($core_ux - $core_lx) / 4.0}]
for {set column 0} {$column < 4} {incr column} {
  set x1 [expr {$core_lx + $column * $band_width}]
  set x2 [expr {$x1 + $band_width}]
  lappend regions band_south_$column $x1 $core_ly     $x2 $band_centre
  lappend regions band_north_$column $x1 $band_centre $x2 $rows_ly
}
lappend regions north_west_0 $core_lx $rows_ly        $rows_lx $channel_centre
lappend regions north_west_1 $core_lx $channel_centre $rows_lx $core_uy
set channel_width [expr {($core_ux - $rows_lx) / 3.0}]
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$rows_lx + $column * $channel_width}]
  lappend regions channel_$column $x1 $rows_ly [expr {$x1 + $channel_width}] $core_uy
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A trunk buf_16 at x y that takes over the given loads of one net
proc drive {name loads x y} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::clock_trunk [sta::sta_to_db_inst $buffer]
  return [get_pins -of_objects $buffer -filter "direction == input"]
}
set ::clock_trunk {}

proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

# Gates first, since their groups follow the regions, then the registers
# that hang on the ports directly
set gate_inputs [clock_tree::gates $regions]

# A macro's clock pins hang one level above the registers, so that the
# macro is clocked a leaf stage ahead of its read registers. The traceback
# banks hang two levels up, for a lead of about 0.3 ns. The balancing then
# sets each macro against its own read registers (clock_balance.tcl).
source [file join [file dirname [info script]] macro_registers.tcl]

set ::clock_taps [dict create]
foreach clock {clk_core clk_axil} {
  set by_region [dict create]
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set entry [clock_tree::item $iterm]
    set region [clock_tree::region_of $regions [lindex $entry 1] [lindex $entry 2]]
    if {[[$inst getMaster] isBlock]} {
      set level [expr {[macro_registers::write_only $inst] ? 1 : 2}]
      dict lappend gate_inputs $clock,$region,$level $entry
      continue
    }
    dict lappend by_region $region $entry
  }
  foreach {region x1 y1 x2 y2} $regions {
    set sinks [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}]
    set top [clock_tree::build $clock $region $sinks $gate_inputs]
    if {![llength $top]} continue
    set name clock_tap_${clock}_$region
    clock_tree::add_driver sg13g2_buf_16 "" [lmap iterm $top {clock_tree::item $iterm}] $name
    dict set ::clock_taps $clock $region [get_pins $name/A]
  }
}
puts "Clock: cells below the taps: $clock_tree::cells"

# ----------------------------------------------------------------------------
# clk_core branches
# ----------------------------------------------------------------------------

proc taps_of {clock names} {
  upvar #0 clock_taps taps
  set pins {}
  foreach name $names {
    if {[dict exists $taps $clock $name]} { lappend pins [dict get $taps $clock $name] }
  }
  return $pins
}

# Band columns, fed from the band centre
set band_columns {}
for {set column 0} {$column < 4} {incr column} {
  set loads [taps_of clk_core [list band_south_$column band_north_$column]]
  if {![llength $loads]} continue
  set x [expr {$core_lx + ($column + 0.5) * $band_width}]
  lappend band_columns [drive clock_band_$column $loads $x $band_centre]
}
set band [drive clock_band $band_columns [expr {($core_lx + $core_ux) / 2.0}] $band_centre]
set band_branch [drive clock_band_branch [list $band] $trunk_x $band_centre]

# Channel columns, fed from the channel centre through a repeater at the mouth
set channel_columns {}
for {set column 0} {$column < 3} {incr column} {
  set loads [taps_of clk_core [list channel_$column]]
  if {![llength $loads]} continue
  set x [expr {$rows_lx + ($column + 0.5) * $channel_width}]
  lappend channel_columns [drive clock_channel_$column $loads $x $channel_centre]
}
set channel [drive clock_channel $channel_columns [expr {($rows_lx + $core_ux) / 2.0}] $channel_centre]
set mouth   [drive clock_channel_mouth [list $channel] $mouth_x $channel_centre]

# The north-west taps sit close to the trunk and get the same number of
# stages as the channel taps, so that they are not early.
set north_west [taps_of clk_core {north_west_0 north_west_1}]
set north_west [drive clock_north_west [list {*}$north_west] [expr {($core_lx + $rows_lx) / 2.0}] $channel_centre]
set north_west [drive clock_north_west_delay [list $north_west] [expr {$trunk_x + 40.0}] $channel_centre]

set channel_branch [drive clock_channel_branch [list $mouth $north_west] $trunk_x $channel_centre]

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

set trunk [drive clock_trunk [list $band_branch $channel_branch] $trunk_x [expr {$band_centre + 5.0}]]
drive clock_root [list $trunk] $trunk_x $root_y

# ----------------------------------------------------------------------------
# clk_axil trunk
# ----------------------------------------------------------------------------

# The AXI4-Lite taps sit near the trunk. Two extra stages bring their mean
# insertion level with clk_core.
set axil_delay_stages 2
set axil_taps [dict values [dict get $::clock_taps clk_axil]]
lassign [centroid $axil_taps] x y
set axil [drive clock_axil_spread $axil_taps $x $y]
for {set stage 0} {$stage < $axil_delay_stages} {incr stage} {
  set axil [drive clock_axil_delay_$stage [list $axil] [expr {$trunk_x + 20.0}] [expr {$channel_centre - 10.0 * $stage}]]
}
set axil [drive clock_axil_trunk [list $axil] [expr {$trunk_x + 20.0}] [expr {$band_centre + 5.0}]]
drive clock_axil_root [list $axil] [expr {$trunk_x + 20.0}] $root_y

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

# Trunk and branch nets are routed at double width and spacing
create_ndr -name clock_trunk -width {Metal2:0.4 Metal3:0.4 Metal4:0.4 Metal5:0.4} \
  -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
foreach inst $::clock_trunk {
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The whole tree stands now. The flow's clock step has no switch to leave
# its tree builder out, and the builder would buffer the finished nets once
# more, so its command is replaced for this step.
rename clock_tree_synthesis {}
proc clock_tree_synthesis {args} {
  puts "Clock: tree built by the clock hook, tree builder not run"
}
