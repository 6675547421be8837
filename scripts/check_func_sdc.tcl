# ============================================================================
# check_func_sdc.tcl  Grade figures of a hand-off functional SDC
# ============================================================================

# Usage: SDC=swordfish_demod_func_150.sdc PERIOD=6.666 NETLIST=swordfish_demod.v
#        sta -no_splash -exit scripts/check_func_sdc.tcl

# Both grades bound the reset ports at 6.6 ns (constraints/func.sdc)
set reset_bound 6.6
set reset_ports {rst_core_n rst_axil_n}
set test_ports  {scan_en test_mode}
set tolerance   0.0005
set period      $::env(PERIOD)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set failures 0
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design swordfish_demod

puts "SDC     $::env(SDC)"
puts "netlist $::env(NETLIST)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL the SDC does not read: $message"
  exit 1
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# ----------------------------------------------------------------------------
# Clock periods
# ----------------------------------------------------------------------------

# clk_axil is clk_core divided by two outside the block
foreach {name expected} [list clk_core $period clk_axil [expr {2 * $period}]] {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    verdict 0 "$name missing"
    continue
  }
  set value [sta::time_sta_ui [$clock period]]
  verdict [expr {abs($value - $expected) < $tolerance}] \
    [format "%-10s period %.3f ns, the grade's %.3f ns" $name $value $expected]
}

# ----------------------------------------------------------------------------
# Reset bound
# ----------------------------------------------------------------------------

# Read from the text, since the timer gives no exception's value back
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set bounds [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*set_max_delay\s} $line]} continue
  regexp {(\S+)\s*$} $line -> value
  set ignored [regexp -- {\s-ignore_clock_latency\s} $line]
  foreach port [regexp -all -inline {get_ports \{?([^\]\}\s]+)} $line] {
    dict lappend bounds $port [list $value $ignored]
  }
}
foreach port $reset_ports {
  set found [expr {[dict exists $bounds $port] ? [dict get $bounds $port] : {}}]
  set passed [expr {[llength $found] == 1}]
  foreach bound $found {
    lassign $bound value ignored
    if {![string is double -strict $value] || abs($value - $reset_bound) >= $tolerance || !$ignored} { set passed 0 }
  }
  set shown [join [lmap bound $found {
    format "%s ns%s" [lindex $bound 0] [expr {[lindex $bound 1] ? "" : " with clock latency"}]
  }] ", "]
  verdict $passed [format "%-10s bound %s, %.1f ns without clock latency expected" $port \
    [expr {$shown eq "" ? "none" : $shown}] $reset_bound]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

foreach name $test_ports {
  set pin [sta::find_pin $name]
  set value [expr {$pin eq "NULL" ? "missing" : [sta::pin_sim_logic_value $pin]}]
  verdict [expr {$value eq "0"}] [format "%-10s held at %s, 0 expected" $name $value]
}

puts [format "%s hand-off SDC at %.3f ns, %d failed" [expr {$failures ? "FAIL" : "PASS"}] $period $failures]
exit [expr {$failures ? 1 : 0}]
