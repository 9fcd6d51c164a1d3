# Writes a copy of the slow model with two arcs 10% off, which the model
# check must reject: the setup arc of prim_data[40] and the rising
# clock-to-output table of mask_bits[7].
#   tclsh tests/cases/views_bad/make_case.tcl SLOW.lib BAD.lib

lassign $argv good bad
set stream [open $good]
set lines [split [read -nonewline $stream] \n]
close $stream

set output {}
lassign {} pin type table
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+)} $line -> type
  regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
  set planted [expr {($pin eq "prim_data\[40\]" && $type eq "setup_rising" && $table eq "rise_constraint")
                     || ($pin eq "mask_bits\[7\]" && $type eq "rising_edge" && $table eq "cell_rise")}]
  if {$planted && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest]} {
    set scaled {}
    foreach value [split $values ,] {
      lappend scaled [format %.5f [expr {1.1 * $value}]]
    }
    set line "${indent}values(\"[join $scaled ,]\")$rest"
  }
  lappend output $line
}
file mkdir [file dirname $bad]
set stream [open $bad w]
puts $stream [join $output \n]
close $stream
