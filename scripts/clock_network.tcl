# ============================================================================
# clock_network.tcl  Clock cells and sinks found from the ports
# ============================================================================

# clock_network::walk follows both clocks from their ports through buffers,
# inverters, delay cells and clock gates, after the design, its Liberty and
# its constraints are read. It fills three dicts: cells by instance name,
# sinks by pin (kind flop, sram or other) and nets by net, each net with
# its driving cell. A cell's level counts the clock cells from the port,
# itself included.

namespace eval clock_network {
  variable ports {clk_core clk_axil}
  variable cells
  variable sinks
  variable nets
  variable registers
}

# Clock cells and the pin that carries the clock through them
proc clock_network::output_port {master input} {
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master] && $input eq "A"} { return X }
  if {[string match sg13g2_inv_* $master] && $input eq "A"} { return Y }
  if {[string match sg13g2_slgcp_* $master] && $input eq "CLK"} { return GCLK }
  return ""
}

# The tap buffers are named clock_tap_<clock>_<region>, where each region
# name ends in a one-digit column, and insert_buffer appends a number.
proc clock_network::tap_region {name} {
  if {[regexp {^clock_tap_(clk_core|clk_axil)_(.+?_[0-9])[0-9]*$} $name -> clock region]} {
    return $region
  }
  return ""
}

proc clock_network::walk {} {
  variable ports
  variable cells
  variable sinks
  variable nets
  variable registers
  set cells [dict create]
  set sinks [dict create]
  set nets  [dict create]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers $pin 1
  }
  foreach port $ports {
    set net [get_nets -quiet $port]
    if {$net eq ""} { error "clock port $port has no net" }
    walk_net $net $port 0 "" "" ""
  }
}

# Returns the number of register and macro clock pins below the net
proc clock_network::walk_net {net clock level driver gate tap} {
  variable cells
  variable sinks
  variable nets
  variable registers
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst   [$pin instance]
    set name   [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    set output [output_port $master [get_property $pin lib_pin_name]]

    if {$output eq ""} {
      if {![dict exists $registers $pin]} {
        set kind other
      } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set kind sram
      } else {
        set kind flop
      }
      if {$kind ne "other"} { incr count }
      dict set sinks $pin [dict create kind $kind clock $clock level $level driver $driver \
        gate $gate tap $tap]
      continue
    }

    if {[dict exists $cells $name]} { error "clock cell $name is reached twice" }
    set cell_tap [tap_region $name]
    if {$cell_tap eq ""} { set cell_tap $tap }
    set below [expr {[string match sg13g2_slgcp_* $master] ? $name : $gate}]
    set output_pin [$inst find_pin $output]
    set output_net [expr {$output_pin eq "NULL" ? "NULL" : [$output_pin net]}]
    dict set cells $name [dict create master $master clock $clock level [expr {$level + 1}] \
      input $pin output $output_pin net $output_net driver $driver gate $gate tap $cell_tap \
      below $below sinks 0]
    if {$output_net ne "NULL"} {
      dict set nets $output_net $name
      set below_count [walk_net $output_net $clock [expr {$level + 1}] $name $below $cell_tap]
      dict set cells $name sinks $below_count
      incr count $below_count
    }
  }
  return $count
}
