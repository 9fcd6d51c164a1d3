# Writes a copy of the slow shift model that the model check must reject:
# the setup arc of scan_en to clk_core 10% off, and the cell area back at
# the sum of the instances that write_timing_model gives.
#   tclsh tests/cases/shift_views_bad/make_case.tcl SHIFT_SLOW.lib BAD.lib

lassign $argv good bad
set stream [open $good]
set lines [split [read -nonewline $stream] \n]
close $stream

set output {}
set scaled_tables 0
set areas 0
lassign {} pin related type
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> type
  if {$pin eq "scan_en" && $related eq "clk_core" && $type eq "setup_rising"
      && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest]} {
    set scaled {}
    foreach value [split $values ,] {
      lappend scaled [format %.5f [expr {1.1 * $value}]]
    }
    set line "${indent}values(\"[join $scaled ,]\")$rest"
    incr scaled_tables
  }
  if {[regexp {^(\s*)area : [0-9.]+;$} $line -> indent]} {
    set line "${indent}area : 16154.177;"
    incr areas
  }
  lappend output $line
}
if {$scaled_tables != 2 || $areas != 1} {
  puts stderr "make_case: $good gave $scaled_tables scan_en setup tables and $areas areas, not 2 and 1"
  exit 1
}
file mkdir [file dirname $bad]
set stream [open $bad w]
puts $stream [join $output \n]
close $stream
