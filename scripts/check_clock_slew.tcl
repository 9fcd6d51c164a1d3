# Clock slew at every pin of every clock tree, one corner and mode a run
#
# Usage: CHECK_DB=build/hzc/final.odb CORNER=slow MODE=func \
#          openroad -no_init -exit scripts/check_clock_slew.tcl
# CORNER is slow, fast or typical and MODE is func or shift (the mode's SDC
# under constraints/, or CHECK_SDC). A DEF is read with the flow's LEFs.
# Parasitics are extracted from the routed wires and read into the timer
# (annotate_wires). The exit status is 1 when a pin is over the limit or the
# check cannot run.

source scripts/clock_tree.tcl
set limit_ps 50.0
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/hzc/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
if {![file exists $sdc] || [catch {load_views $input $corner} message]} {
  puts "clock_slew FAIL cannot run: corner '$corner', SDC '$sdc', database '$input'"
  exit 1
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set nets [tree_nets]
if {[unrouted $nets] > 0} {
  puts "clock_slew FAIL $corner $mode: [unrouted $nets] clock nets are not routed"
  exit 1
}
if {[catch {annotate_wires $nets} message]} {
  puts "clock_slew FAIL cannot run: $message"
  exit 1
}
report_worst_slack -max -digits 1

# slew at every pin
set pins 0
set over {}
set worst 0.0
foreach net $nets {
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
}
if {$pins == 0} {
  puts "clock_slew FAIL $corner $mode: no clock tree pin found"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "  over %.1f ps %s" {*}$entry]
}
set verdict [expr {[llength $over] == 0 ? "pass" : "FAIL"}]
puts [format "clock_slew %s %s %s: %d nets, %d pins, worst %.1f ps, %d over %.0f ps" \
  $verdict $corner $mode [llength $nets] $pins $worst [llength $over] $limit_ps]
if {$verdict ne "pass"} {
  exit 1
}
