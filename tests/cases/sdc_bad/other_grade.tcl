# ============================================================================
# other_grade.tcl  Speed grade's SDC with another grade's figures
# ============================================================================

# Usage: tclsh tests/cases/sdc_bad/other_grade.tcl swordfish_demod_func_150.sdc bad.sdc

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Core period of the 133 MHz grade, release 1.6's reset bound, test_mode free
set edits {
  {create_clock -name clk_core -period 6.6660 }          {create_clock -name clk_core -period 7.5180 }
  {[get_ports {rst_core_n}]] 6.6000}                      {[get_ports {rst_core_n}]] 7.5000}
  "set_case_analysis 0 \[get_ports {test_mode}\]\n"       ""
}
foreach {from to} $edits {
  if {[string first $from $text] < 0} {
    puts stderr "other_grade.tcl: no \"[string trim $from]\" in $source"
    exit 1
  }
  set text [string map [list $from $to] $text]
}

set file [open $target w]
puts -nonewline $file $text
close $file
