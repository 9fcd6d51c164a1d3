# Functional patch of an ECO on a routed database
#
# Sourced by flow/eco.tcl (ECO_PATCH) once the incremental global route has
# started and before the repair, so that every net touched here is routed
# again with the repair's nets. It reads the edits that eco/cone_patch.py
# found ($build_dir/patch.txt), places the new cells beside what they
# connect to, clocks and scans the new flops, removes the gates that drive
# nothing any more, and writes the new chain table.
# ECO_NAME (eco1 unless set) names the ECO in messages and report files, as
# cone_patch.py --prefix names its new nets.

set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set eco_label "ECO [string trimleft $eco_name eco]"
set db [ord::get_db]
set patch_cells {}
set patch_flops {}
set renamed {}

# Database names of cells and inner nets escape the brackets of bus bits,
# and those of port nets don't.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "${::eco_label}: no net $name"
}

proc find_inst {name} {
  foreach candidate [list [db_name $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "${::eco_label}: no instance $name"
}

# start cells
# Those that already drive nothing, such as the port buffers of unread
# inputs, are not the patch's to remove.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [expr {![drives_nothing $inst]}]
}

# edits
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set stream [open $build_dir/patch.txt]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line] command first second third
  switch $command {
    rename {
      set inst [find_inst $first]
      $inst rename [db_name $second]
      lappend renamed $first $second
    }
    create_net {
      odb::dbNet_create $block $first
    }
    create_cell {
      lappend patch_cells [odb::dbInst_create $block [$db findMaster $second] $first]
    }
    create_flop {
      # Every flop is a scan flop, as the scan stage made them.
      set flop [odb::dbInst_create $block $scan_master [db_name $first]]
      lappend patch_cells $flop
      lappend patch_flops $flop
    }
    connect {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        error "${::eco_label}: no pin $first/$second"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $third]
    }
    clock {
      dict set flop_clock [db_name $first] $second
    }
    default {
      error "${::eco_label}: unknown edit $line"
    }
  }
}
close $stream
puts "${::eco_label}: [llength $patch_cells] cells added, [llength $patch_flops] of them flops"

# gates that drive nothing
# A start gate whose every output lost its loads is removed, and so on
# backwards. Flops, macros, clock cells, ties and physical cells stay. The
# first sweep keeps the start's buffers, since the new cells take their
# inputs from the buffer trees below; the second, once they have, removes
# what is left without loads.
proc is_sweepable {inst keep_buffers} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $::start_cells $name] || ![dict get $::start_cells $name] || [$master isFiller]
      || [$master isBlock] || [$master isEndCap]} {
    return 0
  }
  set cell [$master getName]
  if {[string match *DFF* $cell] || [string match SDF* $cell] || [string match ICG* $cell]
      || [string match TAP* $cell] || [string match TIE* $cell]} {
    return 0
  }
  if {[string match clock_* $name] || ($keep_buffers && [string match BUF* $cell])} {
    return 0
  }
  return 1
}
set removed {}
set changed_nets {}
proc sweep {keep_buffers} {
  set more 1
  while {$more} {
    set more 0
    foreach inst [$::block getInsts] {
      if {![is_sweepable $inst $keep_buffers] || ![drives_nothing $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::changed_nets [$net getName] 1
        }
      }
      lappend ::removed [$inst getName]
      odb::dbInst_destroy $inst
      set more 1
    }
  }
  foreach name [dict keys $::changed_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
sweep 1
# places
# Each new cell goes to the mean place of the start cells that it connects
# to, then to that of all its neighbours, a few rounds, so that a chain of
# new gates spreads between its ends. The legalizer then finds free sites
# with every start cell locked.
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lappend points [$peer getLocation]
      }
    }
  }
  return $points
}
foreach round {1 2 3 4} {
  foreach inst $patch_cells {
    set points [neighbours $inst]
    if {$points eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $patch_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "${::eco_label}: [$inst getName] connects to nothing placed"
  }
}

# scan paths
# The scan successor of a net is the first scan input or scan output port
# that it reaches through buffers and inverters, with the inverters counted.
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm 0]
    }
  }
  if {$depth > 40} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_successor [$output getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return [list [lindex $found 0] [expr {[lindex $found 1] + [string match INV* $master]}]]
        }
      }
    }
  }
  return {}
}

# clock and scan of the new flops
# Each new flop takes its clock from a near flop of the same clock whose
# clock pin is not behind a clock gate, that is from a leaf buffer of the
# ungated tree, and its scan enable from the same flop. A leaf takes new
# flops only up to the sinks of the largest leaf of the start tree (20):
# run 115 hung eleven on one clk_reg leaf of 14, and its clock pins came to
# 52.4 ps at TT, over the 50 ps limit. The new flop goes into the nearest
# flop's chain just ahead of that flop's scan successor.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set leaf_load {}
set start_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$scan_master getName] && [lsearch -exact $patch_flops $inst] < 0} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend start_flops [clock_root $net] $inst
    dict set leaf_load [$net getName] [expr {[llength [$net getITerms]] - 1}]
  }
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaf_load]]
foreach flop $patch_flops {
  set clock [dict get $flop_clock [$flop getName]]
  set ranked {}
  foreach inst [dict get $start_flops $clock] {
    lappend ranked [list [distance $inst $flop] $inst]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set successor {}
  foreach pair $ranked {
    set nearest [lindex $pair 1]
    set successor [scan_successor [[$nearest findITerm QN] getNet]]
    if {$successor ne {} && [string match *dbITerm* [lindex $successor 0]]} {
      break
    }
  }
  set leaf ""
  foreach pair $ranked {
    set net [[[lindex $pair 1] findITerm CLK] getNet]
    if {[dict get $leaf_load [$net getName]] < $leaf_limit} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "${::eco_label}: no clock leaf of $clock with room for [$flop getName]"
  }
  dict incr leaf_load [$leaf getName]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set next [lindex $successor 0]
  set path [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $path
  dict set changed_nets [$path getName] 1
  puts "${::eco_label}: [$flop getName] on $clock after [$nearest getName]"
}

# taps on the start's buffer trees
# A new cell that reads a start net takes it at the nearest point of that
# net's buffer tree: the net itself or a net that a start buffer drives
# from it through buffers alone, hold and clock buffers left out. In run
# 115 the whole copied read mux hung on the select register's own output,
# which release 1.0 spreads through a tree of five buffers, and the slew
# repair strung twenty BUFx2 along it (600 ps, -51.9 ps at SS).
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || ![dict exists $::start_cells $name]
        || ![string match BUF* [[$inst getMaster] getName]]
        || [string match hold* $name] || [string match clock_* $name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set taps 0
foreach inst $patch_cells {
  if {[lsearch -exact $patch_flops $inst] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]
        || [string match ${::eco_name}_net_* [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate [tree_nets $net] {
      set driver [net_driver $candidate]
      if {$driver eq ""} {
        continue
      }
      set d [distance $driver $inst]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr taps
    }
  }
}
puts "${::eco_label}: $taps pins of new cells moved to a nearer net of their input's buffer tree"
sweep 0
puts "${::eco_label}: [llength $removed] gates removed"

set stream [open $reports/${eco_name}_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
set stream [open $reports/${eco_name}_flops.txt w]
puts $stream [join [lsort [lmap flop $patch_flops {$flop getName}]] \n]
close $stream
set stream [open $reports/${eco_name}_renamed.txt w]
foreach {old_name new_name} $renamed {
  puts $stream "$old_name $new_name"
}
close $stream

# chain table
# Traced from each scan input, in the form of the scan stage's table, for
# the scan shift check.
set stream [open $reports/scan_chains.txt w]
puts $stream "chain flops inversions first last"
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set flops {}
  set inversions 0
  while {1} {
    set found [scan_successor $net]
    if {$found eq {}} {
      error "${::eco_label}: chain $chain stops at net [$net getName]"
    }
    lassign $found term inverted
    incr inversions $inverted
    if {[string match *dbBTerm* $term]} {
      break
    }
    set inst [$term getInst]
    lappend flops [$inst getName]
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {[$term getName] ne "scan_out\[$chain\]"} {
    error "${::eco_label}: chain $chain ends at [$term getName]"
  }
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  puts $stream "$chain [llength $flops] $parity [lindex $flops 0] [lindex $flops end]"
  puts "${::eco_label}: chain $chain has [llength $flops] flops, $parity inversions"
}
close $stream

# parasitics again
# The edits mark nets for a new estimate, and the resizer refuses to start
# with any so marked (EST-0104), so the placement estimate is made again.
# The release's SPEF then overrides every routed net that kept its pins,
# and the nets whose pins changed here keep the estimate, since their
# routed wires no longer join the same pins.
set patched_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set patched_nets $name 1
  }
}
set source [open $build_dir/6_final.spef]
set kept [open $build_dir/6_final_kept.spef w]
set index {}
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
    dict set index $number $name
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> number]} {
    set keep [expr {![dict exists $patched_nets [dict get $index $number]]}]
  }
  if {$keep} {
    puts $kept $line
  }
  if {[string match {\*END*} $line]} {
    set keep 1
  }
}
close $source
close $kept
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_kept.spef
}
puts "${::eco_label}: [dict size $patched_nets] nets with new pins keep the placement estimate"
