# ============================================================================
# clock_balance.tcl  Latency balancing of the built clock trees
# ============================================================================

# Wire and load differences leave the sinks of the built tree up to about
# 0.2 ns apart within a tap region, and the regions' trunk paths differ by
# up to half a nanosecond. This pass walks each tree from its port, takes
# the latest sink arrival below every clock cell (slow corner, placement
# parasitics), and puts delay cells ahead of each subtree that arrives
# early, as high in the tree as the subtree's own latest sink allows. Direct
# sinks of a net that arrive early share one delay chain that ends in a
# buffer, so that their clock pins keep a sharp slew.
#
# clock_balance {target quantum} brings every sink up to the target, or to
# the latest arrival when the target is empty, and returns the target used.
# Sinks later than the target are left as they are.

namespace eval clock_balance {
  # Delay of each cell at the slow corner, in ns, read from the Liberty
  # tables at 0.1 ns input slew and about 20 fF. The figures lean long, so
  # that a pass falls short of the target and the next one tops it up; a
  # delay that overshoots can't be taken back. A buf_1 measures 0.12 ns on
  # its own, but its weak edge slows the cell it drives as well.
  variable cells {
    sg13g2_dlygate4sd3_1 0.72
    sg13g2_dlygate4sd2_1 0.40
    sg13g2_dlygate4sd1_1 0.31
    sg13g2_buf_1         0.17
  }
  variable sink_driver       sg13g2_buf_2
  variable sink_driver_delay 0.20
  variable count 0
}

# Clock cells: buffers, inverters, delay cells and clock gates. Returns the
# output pin that carries the clock on, or nothing for a sink.
proc clock_balance::output_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    set out GCLK
  } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
    set out X
  } elseif {[string match sg13g2_inv_* $master]} {
    set out Y
  } else {
    return ""
  }
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[get_property $output lib_pin_name] eq $out} { return $output }
  }
  return ""
}

# A spare flip-flop behind a gate whose enable is tied low has no clock
# arrival (-inf), and is left out
proc clock_balance::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} { return "" }
  if {abs($value) > 1e6} { return "" }
  return $value
}

# Latest sink arrival below a net, memoized by net name. Fills the child
# lists: internal loads (clock cells) and direct sinks. A macro clock pin
# counts as later than any sink, so that no delay goes in above a macro.
# Each macro is set against its own read registers instead (macro_lead
# below).
proc clock_balance::walk {net} {
  variable latest
  variable internal
  variable sinks
  set name [get_full_name $net]
  if {[info exists latest($name)]} { return $latest($name) }
  set late ""
  set internal($name) {}
  set sinks($name) {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set late 1e3
      continue
    }
    set output [output_of $pin]
    if {$output ne ""} {
      set child [get_nets -quiet -of_objects $output]
      if {$child eq "" || $child eq "NULL"} continue
      set below [walk $child]
      if {$below eq ""} continue
      lappend internal($name) [list $pin $below $child]
    } else {
      set below [arrival $pin]
      if {$below eq ""} continue
      lappend sinks($name) [list $pin $below]
    }
    if {$late eq "" || $below > $late} { set late $below }
  }
  set latest($name) $late
  return $late
}

# Cells whose delays add up to about the given delay, longest first
proc clock_balance::chain_for {delay} {
  variable cells
  set chain {}
  foreach {cell step} $cells {
    while {$delay >= $step} {
      lappend chain $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $chain
}

# Centre of the pins themselves, so that a chain for a macro's clock pin
# stands at the pin's edge and not in the middle of the macro
proc clock_balance::location {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set n [llength $pins]
  return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}

# Puts the chain between the net and the given loads. The cell next to the
# loads is inserted first; each further cell drives the one before it.
proc clock_balance::insert {chain pins} {
  variable count
  set location [location $pins]
  set loads $pins
  foreach cell [lreverse $chain] {
    set name clock_balance_$count
    incr count
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name $name]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}

# Brings every sink below the net to the target, given the delay already
# put ahead of the net.
proc clock_balance::balance_net {net target applied quantum} {
  variable internal
  variable sinks
  variable sink_driver
  variable sink_driver_delay
  set name [get_full_name $net]
  foreach entry $internal($name) {
    lassign $entry iterm below child
    set need [expr {$target - $below - $applied}]
    if {$need >= $quantum} {
      set chain [chain_for $need]
      if {[llength $chain]} {
        insert $chain [list $iterm]
        set done 0.0
        foreach cell $chain { set done [expr {$done + [dict get $clock_balance::cells $cell]}] }
        balance_net $child $target [expr {$applied + $done}] $quantum
        continue
      }
    }
    balance_net $child $target $applied $quantum
  }
  # Direct sinks share one chain, sized for the earliest of those that miss
  set early {}
  set need_max 0.0
  foreach entry $sinks($name) {
    lassign $entry iterm arrival
    set need [expr {$target - $arrival - $applied}]
    if {$need >= $quantum + $sink_driver_delay} {
      lappend early $iterm
      set need_max [expr {max($need_max, $need)}]
    }
  }
  if {[llength $early]} {
    set need [expr {$need_max - $sink_driver_delay}]
    insert [list {*}[chain_for $need] $sink_driver] $early
  }
}

# Share of the sinks below the target when none is given: 1.0 takes the
# latest arrival, a little less leaves a few late outliers above it
set clock_balance::share 1.0

proc clock_balance {target quantum} {
  set clock_balance::count_start $clock_balance::count
  array unset clock_balance::latest
  array unset clock_balance::internal
  array unset clock_balance::sinks
  set roots {}
  set latest_all ""
  foreach port {clk_core clk_axil} {
    set net [get_nets $port]
    set late [clock_balance::walk $net]
    lappend roots $net
    if {$latest_all eq "" || $late > $latest_all} { set latest_all $late }
  }
  set arrivals {}
  foreach {name entries} [array get clock_balance::sinks] {
    foreach entry $entries { lappend arrivals [lindex $entry 1] }
  }
  if {$target eq ""} {
    set sorted [lsort -real $arrivals]
    set index [expr {min([llength $sorted] - 1, int($clock_balance::share * [llength $sorted]))}]
    set target [lindex $sorted $index]
  }
  puts [format "Clock balance: %d sinks from %.3f to %.3f ns, target %.3f ns, quantum %.3f ns" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $quantum]
  foreach net $roots {
    clock_balance::balance_net $net $target 0.0 $quantum
  }
  set inserted [expr {$clock_balance::count - $clock_balance::count_start}]
  puts "Clock balance: $inserted cells inserted"
  return $target
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# A macro whose clock comes later than one of its read registers takes that
# time out of a read path that has only 0.2 to 0.6 ns to spare at 6.666 ns.
# The tree hangs every macro above its registers (cts.tcl), and this pass
# delays each one up to its earliest read register less the margin. The
# traceback banks stop at the lead below the balancing target instead,
# since their read paths gain from it and their address and enable paths
# have nanoseconds to spare. A delay bank's read enable arrives late from
# the pairing logic, so it gets no lead beyond the margin and its place in
# the tree.
namespace eval clock_balance {
  variable macro_margin   0.05
  variable traceback_lead 0.30
  variable half_step      0.10
}

source [file join [file dirname [info script]] macro_registers.tcl]

proc clock_balance::macro_lead {target} {
  variable macro_margin
  variable traceback_lead
  variable half_step
  variable sink_driver
  variable sink_driver_delay
  variable count
  set start $count
  set registers [macro_registers::register_cells]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set inst [sta::sta_to_db_inst $macro]
    set earliest ""
    foreach cell [dict keys [macro_registers::read_registers $macro $registers]] {
      foreach pin [get_pins -of_objects [dict get $registers $cell] -filter "is_register_clock"] {
        set time [arrival $pin]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
      }
    }
    if {$earliest eq ""} {
      puts "Clock lead: [get_full_name $macro] has no clocked read register"
      continue
    }
    set bound [expr {$earliest - $macro_margin}]
    set goal $bound
    if {![macro_registers::write_only $inst]} { set goal [expr {min($goal, $target - $traceback_lead)}] }

    # Clock pins by net, so that one chain serves the pins of a net
    set nets [dict create]
    set latest ""
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock"] {
      set time [arrival $pin]
      if {$time eq ""} continue
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list $pin $time]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }

    # The chain ends in the sink driver, as for registers, and is rounded
    # to the nearest step below the goal, but never past the bound, which
    # the delay figures, leaning long, then keep
    set added 0
    dict for {net entries} $nets {
      set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      set need [expr {min($goal - $late + $half_step, $bound - $late)}]
      set chain {}
      if {$need >= $sink_driver_delay} {
        set chain [list {*}[chain_for [expr {$need - $sink_driver_delay}]] $sink_driver]
      }
      if {[llength $chain]} {
        insert $chain [lmap entry $entries {lindex $entry 0}]
        incr added [llength $chain]
      }
    }
    puts [format "Clock lead: %s at %.3f ns, read registers from %.3f ns, goal %.3f ns, %d cells" \
      [get_full_name $macro] $latest $earliest $goal $added]
  }
  return [expr {$count - $start}]
}

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------

# A delay chain takes over loads of one net and drives no more than it took,
# so balancing never raises a fanout. The tree builder can: where it joins
# tree levels without a buffer between them, one buffer drives the next
# level's buffers directly (16 of them on run 7's channel_1 tap, against
# the Liberty limit of 8). Repair design passes clock nets by.

# Every net of both trees, from the ports through the clock cells, with
# their loads (antenna diodes count towards the fanout limit too)
proc clock_balance::tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet clk_core] [$block findNet clk_axil]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_slgcp_* [$master getName]]} {
        set output GCLK
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd[123])_} [$master getName]]} {
        set output X
      } elseif {[string match sg13g2_inv_* [$master getName]]} {
        set output Y
      } else {
        continue
      }
      set child [[[$iterm getInst] findITerm $output] getNet]
      if {$child ne "NULL"} { lappend queue $child }
    }
  }
  return $nets
}

proc clock_balance::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Halves a list of loads across its wider side until each part is at most
# the limit
proc clock_balance::split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set entries {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

proc clock_balance::centre {loads} {
  set sx 0
  set sy 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# Each clock cell that drives more than the limit gets twins of its own
# master on the same inputs, and its loads are split between them by
# position. The stage count is kept, so arrivals move only by the lighter
# load. Every copy stands at the centre of its loads and is left PLACED for
# the next legalization.
proc clock_balance::split_fanout {limit} {
  set block [ord::get_db_block]
  set twins 0
  foreach net [tree_nets] {
    set loads [loads_of $net]
    if {[llength $loads] <= $limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Clock fanout: [$net getName] has [llength $loads] loads and no cell driver"
      continue
    }
    set inst [$driver getInst]
    set groups [split_loads $loads $limit]
    puts "Clock fanout: [$net getName] has [llength $loads] loads, split over [llength $groups] copies of [$inst getName]"
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set name "[$inst getName]_split_$index"
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      if {$twin eq "NULL"} { error "Clock fanout: can't create $name" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set twin_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
      foreach iterm [lindex $groups $index] {
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation {*}[centre [lindex $groups $index]]
      $twin setPlacementStatus PLACED
      incr twins
    }
    $inst setLocation {*}[centre [lindex $groups 0]]
    $inst setPlacementStatus PLACED
  }
  global_connect
  return $twins
}

# Number of clock nets above the limit, each one reported
proc clock_balance::check_fanout {limit} {
  set over 0
  foreach net [tree_nets] {
    set count [llength [loads_of $net]]
    if {$count > $limit} {
      puts "Clock fanout: [$net getName] drives $count loads, limit $limit"
      incr over
    }
  }
  return $over
}
