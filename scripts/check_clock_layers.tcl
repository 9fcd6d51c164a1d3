# Share of clock wire above the leaf level on M5 and M6, on a routed database
#
# Usage: CHECK_DB=build/hzc/final.odb openroad -no_init -exit scripts/check_clock_layers.tcl
# CHECK_SDC names the clocks (constraints/func.sdc by default). A net is
# above the leaf level when it clocks no register or macro directly. The
# exit status is 1 when the share is under the target or the check cannot run.

source scripts/clock_tree.tcl
set target_pct 90.0
set clock_layers {M5 M6}
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/hzc/final.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
if {![file exists $sdc] || [catch {load_views $input slow} message]} {
  puts "clock_layers FAIL cannot run: SDC '$sdc', database '$input'"
  exit 1
}
read_sdc $sdc

# wire length by layer
# Each routed segment counts its length along the wire; vias count none.
proc layer_lengths {net} {
  set lengths {}
  if {[$net getWire] eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  return $lengths
}

set nets [tree_nets]
set upper {}
foreach net $nets {
  if {![is_leaf $net]} {
    lappend upper $net
  }
}
if {[llength $upper] == 0 || [unrouted $upper] > 0} {
  puts "clock_layers FAIL cannot run: [llength $upper] non-leaf clock nets, [unrouted $upper] of them unrouted"
  exit 1
}

set totals {}
set worst {}
foreach net $upper {
  set lengths [layer_lengths $net]
  set off 0
  dict for {layer length} $lengths {
    dict incr totals $layer $length
    if {$layer ni $clock_layers} {
      incr off $length
    }
  }
  lappend worst [list [ord::dbu_to_microns $off] [$net getName]]
}

set all 0
set on 0
foreach layer [lsort [dict keys $totals]] {
  set length [dict get $totals $layer]
  incr all $length
  if {$layer in $clock_layers} {
    incr on $length
  }
  puts [format "  %-3s %9.1f um" $layer [ord::dbu_to_microns $length]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
  puts [format "  off %s: %.1f um on %s" [join $clock_layers /] {*}$entry]
}
if {$all == 0} {
  puts "clock_layers FAIL cannot run: the non-leaf clock nets hold no wire"
  exit 1
}
set share [expr {100.0 * $on / $all}]
set verdict [expr {$share >= $target_pct ? "pass" : "FAIL"}]
puts [format "clock_layers %s: %d non-leaf clock nets, %.1f of %.1f um on %s, %.1f%% (target %.0f%%)" \
  $verdict [llength $upper] [ord::dbu_to_microns $on] [ord::dbu_to_microns $all] \
  [join $clock_layers /] $share $target_pct]
if {$verdict ne "pass"} {
  exit 1
}
