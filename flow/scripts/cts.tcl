# ============================================================================
# cts.tcl  Clock trunk, branches and taps ahead of the tree builder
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

# A buf_16 at x y that takes over the given loads of one net. The tool
# appends a number to the names, so the instance it returns is used. The
# tree builder skips a net whose driver it takes for one of its own buffers,
# so these are marked as netlist cells.
proc drive {name loads x y} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

proc driven_net {input} {
  set output [get_pins -of_objects [$input instance] -filter "direction == output"]
  return [sta::sta_to_db_net [get_nets -of_objects $output]]
}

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
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate is cloned for each group of at most 16 sinks within 150 um
# (half perimeter), so that every gate sits at the leaves of the tree.
# Behind a single gate, a large group arrived up to 1.1 ns after the
# ungated registers, and the gate itself, clocked that much earlier, took
# as much from the time its enable had. A scattered group gave a leaf net
# of 1 mm whose clock pins missed the slew limit.
set clone_size   16
set clone_extent [expr {150 * $dbu}]

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a group across its wider side until each part is small enough
proc split_sinks {sinks size extent} {
  if {[llength $sinks] <= 1} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $extent} { return [list $sinks] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
                 [split_sinks [lrange $sorted $half end] $size $extent]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend sinks [list $iterm {*}[location_of $iterm]]
  }
  set groups [split_sinks $sinks $clone_size $clone_extent]
  if {[llength $groups] == 1} continue
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$k"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone_$k"]
    [$clone findITerm GCLK] connect $net
    set sx 0
    set sy 0
    foreach sink [lindex $groups $k] {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    set count [llength [lindex $groups $k]]
    $clone setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # The original keeps the first group and moves to its centre
  set sx 0
  set sy 0
  foreach sink [lindex $groups 0] {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sx / $count}] [expr {$sy / $count}]
}
global_connect
puts "Clock: [llength $gates] clock gates, $clones clones added"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every sink of a port net goes to the tap of its region. A tap stands at the
# centroid of its sinks, which the tree builder then serves.
set tap_nets {}
set ::clock_taps [dict create]
foreach clock {clk_core clk_axil} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    lassign [pin_centre $pin] x y
    foreach {region x1 y1 x2 y2} $regions {
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict lappend groups $region $pin
        break
      }
    }
  }
  dict for {region pins} $groups {
    set name clock_tap_${clock}_$region
    lassign [centroid $pins] x y
    set input [drive $name $pins $x $y]
    dict set ::clock_taps $clock $region $input
    lappend tap_nets [[driven_net $input] getName]
  }
}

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

# The AXI4-Lite sinks are few, so their local trees are shallow. The trunk
# carries extra stages to bring the mean insertion level with clk_core.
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

# Trunk and branch nets are routed at double width and spacing. The taps and
# everything below them are left to the tree builder.
create_ndr -name clock_trunk -width {Metal2:0.4 Metal3:0.4 Metal4:0.4 Metal5:0.4} \
  -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
}

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------

# The builder serves the tap nets and every gated net, and leaves the trunk
# as placed. CTS_ARGS replaces the stage settings, so they are repeated here.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tap_nets]]
puts "Clock: [dict size [dict get $::clock_taps clk_core]] clk_core taps, [llength $axil_taps] clk_axil taps, [llength $tap_nets] nets for the tree builder"
