# Writes a copy of a hand-off SDC with the mask outputs' late budget 5 ps
# larger, which the hand-off SDC check must reject.
#   tclsh tests/cases/handoff_sdc_bad/make_case.tcl GOOD.sdc BAD.sdc

lassign $argv good bad
set stream [open $good]
set lines [split [read -nonewline $stream] \n]
close $stream

set output {}
set planted 0
foreach line $lines {
  if {[regexp {^(set_output_delay -clock clk_core -max )(\S+)( \$mask_outputs)$} $line -> head figure tail]} {
    set line $head[format %.3f [expr {$figure + 5.0}]]$tail
    incr planted
  }
  lappend output $line
}
if {$planted != 1} {
  puts stderr "make_case: $good has $planted late mask output budgets, not one"
  exit 1
}
file mkdir [file dirname $bad]
set stream [open $bad w]
puts $stream [join $output \n]
close $stream
