# ============================================================================
# rc_correlation.tcl  Estimated against extracted parasitics on a routed database
# ============================================================================

# Usage: LIBS="..." DB=6_final.odb SDC=constraints/func.sdc SPEF=signoff.spef
#   RC=flow/scripts/set_rc.tcl OUT=dir [ECO_SPEF=eco_slow.spef] [PATHS=20] [UNIT_RC=1]
#   openroad -threads 4 -exit scripts/rc_correlation.tcl
# then python3 scripts/rc_correlation.py OUT for the tables.

set out $::env(OUT)
file mkdir $out
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]

# Constraints as sign-off reads them
set ::clock_tree_built 1
source $::env(SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
source $::env(RC)

# ----------------------------------------------------------------------------
# Nets, routed wires and guides
# ----------------------------------------------------------------------------

# Net kinds for the tables. Clock nets are told by the timer, since CTS
# leaves the signal type of its own nets as SIGNAL.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
set kinds [open [file join $out nets.tsv] w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "signal"}]
  puts $kinds "[$net getName]\t$kind\t[llength [$net getITerms]]"
}
close $kinds

# Guides as text, for the per-layer length table. The estimate itself
# reads the guides from the database, with their via layers and pin
# positions, as the flow's own session does: read_guides drops both, and
# its estimate read the worst endpoint of release 1.6 0.15 ns better than
# the flow's gate.
set guide_file [file join $out guides.txt]
set guides [open $guide_file w]
foreach net [$block getNets] {
  set boxes [$net getGuides]
  if {![llength $boxes]} continue
  puts $guides [$net getName]
  puts $guides "("
  foreach guide $boxes {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $guides
write_def [file join $out routed.def]

# ----------------------------------------------------------------------------
# Slack under each parasitics source
# ----------------------------------------------------------------------------

# Every constrained endpoint is recorded, so that the tables can take the
# worst endpoints of any source
proc record_slacks {source} {
  set file [open [file join $::out slack_$source.tsv] w]
  puts $file "worst\t[sta::worst_slack_cmd max]"
  puts $file "tns\t[sta::total_negative_slack_cmd max]"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts $file "[get_full_name $pin]\t$slack"
    incr count
  }
  close $file
  if {$count == 0} { error "$source: no constrained endpoint" }
  puts "$source: worst slack [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns, $count endpoints"
}

# Nets of the worst paths under the extraction, for the per-net table
read_spef $::env(SPEF)
set path_nets [open [file join $out path_nets.txt] w]
foreach end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$end pin]]
  foreach pin [[$end path] pins] {
    if {[sta::pin_direction $pin] ne "output"} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      puts $path_nets "$endpoint\t[get_full_name $net]"
    }
  }
}
close $path_nets
record_slacks extracted

estimate_parasitics -placement -spef_file [file join $out placement.spef]
record_slacks placement

estimate_parasitics -global_routing -spef_file [file join $out global_route.spef]
record_slacks global_route

if {[info exists ::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
  record_slacks eco
}

# ----------------------------------------------------------------------------
# Global route's lengths, for the layer fit
# ----------------------------------------------------------------------------

# With one layer or cut at a unit value and every other near zero, each
# net's estimated capacitance is its length on that layer as the estimate
# sees it, pin stubs included, and its summed resistance the same length
# or the cut count.
if {[info exists ::env(UNIT_RC)] && $::env(UNIT_RC)} {
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set cuts {Via1 Via2 Via3 Via4}
  foreach unit [concat $layers $cuts] {
    foreach layer $layers { set_layer_rc -layer $layer -resistance 1e-12 -capacitance 1e-12 }
    foreach cut $cuts { set_layer_rc -via $cut -resistance 1e-12 }
    if {$unit in $layers} {
      set_layer_rc -layer $unit -resistance 1e-3 -capacitance 1e-3
    } else {
      set_layer_rc -via $unit -resistance 1e-3
    }
    estimate_parasitics -global_routing -spef_file [file join $out unit_$unit.spef]
    puts "unit estimate: $unit"
  }
}
