# ============================================================================
# sdf_for_icarus.tcl  Netlist and SDF copies that Icarus can annotate
# ============================================================================

# Usage: tclsh scripts/sdf_for_icarus.tcl NETLIST SDF NETLIST_OUT SDF_OUT MODEL...
# The first MODEL holds the standard cells, the others the SRAMs, whose
# copies are written beside SDF_OUT.
#
# Icarus 13 splits an SDF path at every dot, escaped or not, and finds no
# cell named like "u_detector.u_acs.state[0]$_DFF_P_". Both copies replace
# every character of an escaped name that is not a letter, digit or
# underscore by an underscore, and the copy fails on a name that would
# then clash with another. Its SDF parser stops at an IOPATH or a timing
# check on one bit of a bus, and at a COND with a single "&". Timing checks
# are left out, because Icarus does not make them, and so are the header's
# operating conditions, which have no typical value.

lassign $argv netlist sdf netlist_out sdf_out
set models [lrange $argv 4 end]

proc plain {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ name
  if {[regexp {^[0-9]} $name]} { set name _$name }
  return $name
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set file [open $netlist]
set text [read $file]
close $file

set names [dict create]
foreach {match name} [regexp -all -inline {(?:^|[^\\A-Za-z0-9_$])([A-Za-z_][A-Za-z0-9_$]*)} $text] {
  dict set names $name {}
}
set escaped [lsort -unique [regexp -all -inline {\\[^ \t\n]+} $text]]
foreach name $escaped {
  set new [plain [string range $name 1 end]]
  if {[dict exists $names $new]} {
    puts "FAIL $name becomes $new, which is taken"
    exit 1
  }
  dict set names $new {}
}

# One pass over the text, because string map with this many keys is slow.
# Verilog ends an escaped name at white space, which stays.
set copy {}
set from 0
foreach range [regexp -all -indices -inline {\\[^ \t\n]+} $text] {
  lassign $range start end
  append copy [string range $text $from [expr {$start - 1}]]
  append copy [plain [string range $text [expr {$start + 1}] $end]]
  set from [expr {$end + 1}]
}
append copy [string range $text $from end]

# ----------------------------------------------------------------------------
# Netlist in groups
# ----------------------------------------------------------------------------

# Icarus finds each cell of an SDF entry by a linear search of its parent,
# which over 65,000 cells takes longer than the run. The cells are placed
# in groups of group_size, each a module of its own, so that a search goes
# through the groups and then through one group.
set group_size 256

# Output pins of the kit's cells and SRAMs
set outputs [dict create]
foreach model $models {
  set file [open $model]
  foreach {match pins} [regexp -all -inline {\moutput\s+(?:\[[^\]]*\]\s*)?([^;]*);} [read $file]] {
    foreach pin [split $pins ", "] {
      if {$pin ne {}} { dict set outputs $pin {} }
    }
  }
  close $file
}

set header {}
set cells {}
foreach statement [split $copy \;] {
  if {[regexp {^\s*(\w+)\s+(\w+)\s*\((.*)\)\s*$} $statement -> master instance pins] &&
      $master ni {module input output wire inout}} {
    lappend cells [list $master $instance $pins]
  } elseif {[regexp {^\s*endmodule} $statement]} {
    break
  } else {
    append header $statement \;
  }
}

# A cell that drives nothing, such as a free spare, is left out of the
# SDF copy: Icarus finds no path to an open output and reports each of
# them as an error, and the cell can't change a result
set instances [dict create]
set unloaded [dict create]
set groups {}
for {set first 0} {$first < [llength $cells]} {incr first $group_size} {
  set group group_[llength $groups]
  set ports [dict create]
  set body {}
  foreach cell [lrange $cells $first [expr {$first + $group_size - 1}]] {
    lassign $cell master instance pins
    dict set instances $instance $group
    dict set unloaded $instance 1
    set connections {}
    foreach {match pin nets} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      set local {}
      foreach net [regexp -all -inline {[A-Za-z_]\w*(?:\[\d+\])?} $nets] {
        if {![dict exists $ports $net]} {
          dict set ports $net [list p[dict size $ports] input]
        }
        if {[dict exists $outputs $pin]} {
          dict set ports $net [list [lindex [dict get $ports $net] 0] output]
          dict unset unloaded $instance
        }
        lappend local [lindex [dict get $ports $net] 0]
      }
      if {[string first \{ $nets] >= 0} {
        lappend connections ".$pin\({[join $local {, }]}\)"
      } else {
        lappend connections ".$pin\([join $local]\)"
      }
    }
    append body "  $master $instance ([join $connections {, }]);\n"
  }
  set declarations {}
  set connections {}
  dict for {net port} $ports {
    lassign $port name direction
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($net\)"
  }
  lappend groups "module $group ([join [lmap port [dict values $ports] {lindex $port 0}] {, }]);\n\
[join $declarations \n]\n$body\
endmodule\n"
  append header "\n  $group $group ([join $connections {, }]);"
}

set file [open $netlist_out w]
puts $file "$header\nendmodule\n"
puts $file [join $groups \n]
close $file

# ----------------------------------------------------------------------------
# SDF lines with plain names
# ----------------------------------------------------------------------------

set file [open $sdf]
set lines [split [read $file] \n]
close $file

# SDF escapes each character on its own, as in "u_x\.q\[0\]/D"
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  if {[string first \\ $line] < 0} continue
  set plain_line {}
  set from 0
  foreach range [regexp -all -indices -inline {(?:[A-Za-z0-9_]|\\.)*\\.(?:[A-Za-z0-9_]|\\.)*} $line] {
    lassign $range start end
    regsub -all {\\(.)} [string range $line $start $end] {\1} name
    append plain_line [string range $line $from [expr {$start - 1}]] [plain $name]
    set from [expr {$end + 1}]
  }
  lset lines $index [append plain_line [string range $line $from end]]
}

# ----------------------------------------------------------------------------
# Interconnect
# ----------------------------------------------------------------------------

# Icarus finds no interconnect path between cells of two groups, or from a
# port to a cell in a group. The largest wire delay of each net driven by a
# cell is added to the driver's IOPATH delays instead, which makes a sink
# late by at most the spread of the wire delays on its net. The wire delays
# from input ports are left out.
set wires [dict create]
set dropped 0
set ports 0
foreach line $lines {
  if {![regexp {^\s*\(INTERCONNECT (\S+) (\S+) \(([^:)]*)[^)]*\) \(([^:)]*)[^)]*\)\)} $line \
          -> source sink rise fall]} continue
  if {[string first / $source] < 0} {
    incr ports
  } elseif {[string first / $sink] >= 0 && ![dict exists $instances [lindex [split $sink /] 0]]} {
    incr dropped
  } else {
    dict lappend wires $source [list $rise $fall]
  }
}

set folded [dict create]
set spread 0
dict for {source sinks} $wires {
  set rises [lmap sink $sinks {lindex $sink 0}]
  set falls [lmap sink $sinks {lindex $sink 1}]
  dict set folded $source [list [tcl::mathfunc::max {*}$rises] [tcl::mathfunc::max {*}$falls]]
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises],
                             [tcl::mathfunc::max {*}$falls] - [tcl::mathfunc::min {*}$falls])}]
}

# ----------------------------------------------------------------------------
# SDF copy
# ----------------------------------------------------------------------------

# A triple with the wire delay added, or an empty one as it is
proc later {triple wire} {
  if {$triple eq {}} { return {} }
  join [lmap value [split $triple :] {format %.4f [expr {$value + $wire}]}] :
}

set out [open $sdf_out w]
set reads [dict create]
set merged 0
set instance {}
set checks 0
set condition 0
set cell {}
foreach line $lines {

  # A cell is written at its end, and not at all once it holds no IOPATH,
  # because an empty DELAY is a syntax error to Icarus
  if {[regexp {^ \(CELL\s*$} $line]} {
    set cell [list $line]
    continue
  }
  if {[llength $cell] && [regexp {^ \)\s*$} $line]} {
    if {[lsearch -glob $cell *IOPATH*] >= 0} {
      puts $out [join [lappend cell $line] \n]
    }
    set cell {}
    continue
  }
  if {$checks} {
    if {[regexp {^\s*\)\s*$} $line]} { set checks 0 }
    continue
  }
  if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
    set checks 1
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT } $line]} continue

  # Icarus 13 applies no COND entry and stops at one with a single "&".
  # The unconditional entry before them holds the largest delay of any
  # condition as its maximum.
  if {$condition} {
    set condition 0
    continue
  }
  if {[regexp {^\s*\(COND } $line]} {
    set condition 1
    continue
  }
  if {[regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE) } $line]} continue
  if {[regexp {^(\s*)\(INSTANCE ([^)]*)\)} $line -> indent instance] && $instance ne {}} {
    lappend cell "$indent\(INSTANCE [dict get $instances $instance]/$instance\)"
    continue
  }

  regexp {^\s*\(CELLTYPE "([^"]*)"\)} $line -> celltype
  if {![regexp {^(\s*)\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)(\)?)$} $line \
          -> indent source sink rise fall close]} {
    if {[llength $cell]} {
      lappend cell $line
    } else {
      puts $out $line
    }
    continue
  }
  if {[dict exists $unloaded $instance]} continue
  lassign {0 0} rise_wire fall_wire
  if {[dict exists $folded $instance/$sink]} {
    lassign [dict get $folded $instance/$sink] rise_wire fall_wire
  }
  set rise [later $rise $rise_wire]
  set fall [later $fall $fall_wire]

  # One bit of an SRAM's read port, kept for the model copy
  if {[regexp {^(\w+)\[\d+\]$} $sink -> port]} {
    set key [list $celltype $source $port]
    set rise [lindex [split $rise :] end]
    set fall [lindex [split $fall :] end]
    if {[dict exists $reads $key]} {
      lassign [dict get $reads $key] high_rise high_fall
      set rise [expr {max($rise, $high_rise)}]
      set fall [expr {max($fall, $high_fall)}]
    }
    dict set reads $key [list $rise $fall]
    incr merged
    continue
  }
  lappend cell "$indent\(IOPATH $source $sink ($rise) ($fall))$close"
}
close $out

# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------

# Icarus matches the read path of some SRAM instances and not of others, so
# every read path in a copy of the kit's model takes the largest read delay
# of that macro's instances, and the SDF gives none.
foreach model [lrange $models 1 end] {
  set file [open $model]
  set text [read $file]
  close $file
  dict for {key delays} $reads {
    lassign $key celltype source port
    if {![regexp "module $celltype\\M" $text]} continue
    set pattern "(\\(posedge $source \\*> \\($port :\[^)\]*\\)\\) = )\\(\[^)\]*\\)"
    if {![regsub $pattern $text "\\1([join $delays {, }])" text]} {
      puts "FAIL no path from $source to $port in $model"
      exit 1
    }
  }
  set file [open [file dirname $sdf_out]/[file tail $model] w]
  puts -nonewline $file $text
  close $file
}

puts "[dict size $unloaded] cells that drive nothing left out of the SDF"
puts "[llength $escaped] escaped names made plain"
puts "[dict size $folded] nets with wire delays folded into their drivers,\
largest spread [format %.4f $spread] ns"
puts "$ports wire delays from input ports and $dropped to cells outside the netlist\
left out, $merged SRAM read delays moved to the model copies"
