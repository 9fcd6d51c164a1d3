# Skew over every sink of each clock, SRAM clock pins included, one corner a run
#
# Usage: CHECK_DB=build/hzc/final.odb CORNER=slow openroad -no_init -exit scripts/check_skew.tcl
# CORNER is slow, fast or typical. MODE (func by default) picks the SDC
# under constraints/, or CHECK_SDC names one. The exit status is 1 when a
# clock's skew is over the limit or the check cannot run.

source scripts/clock_tree.tcl
set limit_ps 80.0
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/hzc/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
if {![file exists $sdc] || [catch {load_views $input $corner} message]} {
  puts "skew FAIL cannot run: corner '$corner', SDC '$sdc', database '$input'"
  exit 1
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[catch {annotate_wires [tree_nets]} message]} {
  puts "skew FAIL cannot run: $message"
  exit 1
}
report_worst_slack -max -digits 1

# Latest rising arrival at every register and macro clock pin of each
# clock, derates included as the SDC sets them.
set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set nets [tree_nets $clock]
  if {[unrouted $nets] > 0} {
    puts "skew FAIL $corner $name: [unrouted $nets] clock nets are not routed"
    set failed 1
    continue
  }
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [sta_pin $iterm]
      if {[$iterm isInputSignal] && [get_property $pin is_register_clock]} {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      }
    }
  }
  if {[llength $arrivals] < 2} {
    puts "skew FAIL $corner $name: [llength $arrivals] sinks found"
    set failed 1
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $limit_ps ? "pass" : "FAIL"}]
  puts [format "skew %s %s %s: %d sinks, latency %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
    $verdict $corner $name [llength $arrivals] $earliest $latest $skew $limit_ps]
  puts "  earliest $first"
  puts "  latest $last"
  if {$verdict ne "pass"} {
    set failed 1
  }
}
if {$failed} {
  exit 1
}
