# ============================================================================
# wrong_latency.tcl  Phase-step cases written for the wrong latency
# ============================================================================

# Usage: tclsh tests/cases/phase_step_bad/wrong_latency.tcl CASES LATENCY OUT

lassign $argv cases latency out

foreach run {phase_step phase_step_code_aided} {
  file mkdir $out/$run
  foreach path [glob $cases/$run/*.hex] {
    file copy -force $path $out/$run
  }

  set file [open $cases/$run/config.hex]
  set words [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  scan [lindex $words 3] %x llrs
  scan [lindex $words 8] %x candidates
  scan [lindex $words 9] %x first
  set index [expr {$latency - $first}]
  if {$index < 0 || $index + 1 >= $candidates} {
    puts "FAIL $run has no candidate streams for $latency and [expr {$latency + 1}] cycles"
    exit 1
  }

  # The stream for LATENCY becomes the one for LATENCY + 1, with its length
  set file [open $cases/$run/llr.hex]
  set lines [split [string trim [read $file]] \n]
  close $file
  set start [expr {1 + $index * $llrs}]
  set stream [lrange $lines [expr {$start + $llrs}] [expr {$start + 2 * $llrs - 1}]]
  set lines [lreplace $lines $start [expr {$start + $llrs - 1}] {*}$stream]
  set file [open $out/$run/llr.hex w]
  puts $file [join $lines \n]
  close $file

  set lengths 17
  set words [lreplace $words [expr {$lengths + $index}] [expr {$lengths + $index}] \
                 [lindex $words [expr {$lengths + $index + 1}]]]
  set file [open $out/$run/config.hex w]
  puts $file "// wrong_latency.tcl: $latency cycles given the stream for [expr {$latency + 1}]"
  puts $file [join $words \n]
  close $file
  puts "$run: the stream for a carrier loop of $latency cycles replaced by the one for\
[expr {$latency + 1}]"
}
