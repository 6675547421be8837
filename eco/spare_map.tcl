# ============================================================================
# spare_map.tcl  Place, type and use of every spare cell
# ============================================================================

# Usage: DB=6_final.odb USED=eco_used_spares.txt OUT=spare_map.csv openroad -exit eco/spare_map.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set used [dict create]
set file [open $::env(USED)]
foreach line [split [read $file] \n] {
  if {[llength $line] >= 3} { dict set used [lindex $line 0] [lrange $line 1 end] }
}
close $file

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(.+)$} $name -> group rest]} continue
  if {[regexp {^(flop|gate)_(core|axil)$} $rest -> kind clock]} {
    set kind ${kind}_$clock
  } else {
    set kind $rest
    foreach known {nand2 nor2 inv a21oi o21ai mux2 xor2 buf delay diode tiehi tielo} {
      if {[regexp "^${known}\\d+\$" $rest]} { set kind $known }
    }
  }
  lassign [$inst getLocation] x y
  set state free
  set use ""
  if {[dict exists $used $name]} {
    set state used
    set use [lindex [dict get $used $name] 1]
  } elseif {$kind eq "tielo"} {
    set state tie
  }
  lappend rows [list $group $kind $name [[$inst getMaster] getName] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $state $use]
}

set file [open $::env(OUT) w]
puts $file "group,kind,instance,cell,x_um,y_um,state,use"
foreach row [lsort -integer -index 0 $rows] {
  puts $file [join [lmap field $row { expr {[string match {*,*} $field] ? "\"$field\"" : $field} }] ,]
}
close $file

set totals [dict create]
foreach row $rows { dict incr totals "[lindex $row 1] [lindex $row 6]" }
dict for {key count} [lsort -stride 2 $totals] { puts "Spare map: $key $count" }
