# ============================================================================
# merge.tcl  Routed changed nets merged into the ECO database
# ============================================================================

# ECO_REPAIR_DB, ECO_ROUTE_DB and ECO_RESULT_DB name the repaired database,
# the routing step's result and this step's result, by default revision 2's
set repair_db 7_3_eco_repair.odb
set route_db  7_4_eco_route.odb
set result_db 6_1_fill.odb
if {[info exists ::env(ECO_REPAIR_DB)]} { set repair_db $::env(ECO_REPAIR_DB) }
if {[info exists ::env(ECO_ROUTE_DB)]}  { set route_db $::env(ECO_ROUTE_DB) }
if {[info exists ::env(ECO_RESULT_DB)]} { set result_db $::env(ECO_RESULT_DB) }

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $repair_db]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set log   [open [file join $::env(RESULTS_DIR) eco_merge.log] w]

proc record {args} {
  puts $::log [join $args]
  flush $::log
  puts "ECO merge: [join $args]"
}

# The routing step's database holds the new wires of the routed nets
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db [file join $::env(RESULTS_DIR) $route_db]
set routed [[$routed_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Cells that the routing step added
# ----------------------------------------------------------------------------

# Filler that the routing step took out to make room for antenna diodes
set cleared 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  if {[$routed findInst [$inst getName]] ne "NULL"} continue
  odb::dbInst_destroy $inst
  incr cleared
}
record filler_cleared_for_diodes $cleared

# Antenna diodes, each with its place and net
set diodes 0
foreach inst [$routed getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
  set copy [odb::dbInst_create $block $master [$inst getName]]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [[$iterm getNet] getName]]
  }
  incr diodes
}
record cells_from_routing $diodes

# Spare diodes that the routing step joined to a violating net
set joined [file join $::env(RESULTS_DIR) eco_spare_diodes.txt]
set spare_diodes 0
if {[file exists $joined]} {
  set file [open $joined]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 3} continue
    lassign $line diode_name net_name tie_name
    set iterm [[$block findInst $diode_name] findITerm A]
    [$iterm getInst] setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    [$block findNet $tie_name] setDoNotTouch 1
    incr spare_diodes
  }
  close $file
}
record spare_diodes $spare_diodes

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The routing step's database was read from the same file as this one and
# only gained cells after it, so layers, vias and pins have the same
# indices in both, and a wire's data can be appended as it is
proc copy_wire {source net} {
  set wire [odb::dbWire_create $net]
  $wire append $source
}

set copied 0
set file [open [file join $::env(RESULTS_DIR) eco_routed_nets.txt]]
foreach name [split [read $file] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  set source [$routed findNet $name]
  if {$net eq "NULL" || $source eq "NULL"} { error "ECO merge: net $name is missing" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$source getWire] eq "NULL"} continue
  copy_wire [$source getWire] $net
  incr copied
}
close $file
record nets_copied $copied

# Every other net keeps the wire of the base, which this database carries
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
record nets_with_wires $wired

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

# A metal-only change keeps the base's filler as it is
if {!([info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY))} {
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
set antennas [check_antennas]
record antenna_violations $antennas
write_db [file join $::env(RESULTS_DIR) $result_db]
record database $result_db

# A functional ECO on a final database takes that database's constraints
if {[info exists ::env(ECO_BASE_RESULTS)]} {
  file copy -force [file join $::env(ECO_BASE_RESULTS) 6_final.sdc] \
    [file join $::env(RESULTS_DIR) [file rootname $result_db].sdc]
}
close $log
