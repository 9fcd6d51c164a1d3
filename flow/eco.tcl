# Timing ECO on the routed block

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set reports $build_dir/reports
file mkdir $reports
load_stage 6_final
set_routing_layers -signal [join $signal_layers -]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $synth_dont_use]
set block [ord::get_db_block]

# parasitics
# Sign-off's SPEF of this database is read where ECO_SPEF_DIR names it,
# otherwise the fill stage's own extraction. Extracting here would drop
# the router's patches from the database that this stage writes.
# The placement estimate comes first: the SPEF then overrides it on every
# routed net, and the resizer estimates each net that it creates from
# placement. Without it the resizer had no source for those nets, and in
# run 109 it took a BUFx2 as strong enough for a long net (-38.5 ps once
# routed) and for seven clock-gate test pins (112 ps once routed). The
# timing before the repair must read as the SPEF alone gives it. The
# fillers go first: once estimated, each edit of the database marks nets
# for a new estimate, and the resizer refuses to start with any so marked
# (EST-0104, run 110).
remove_fillers
estimate_parasitics -placement
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach corner {slow fast} file {SS.spef FF.spef} {
  set spef [expr {$spef_dir ne "" ? "$spef_dir/$file" : "$build_dir/6_final.spef"}]
  if {![file exists $spef]} {
    error "ECO: no parasitics in $spef"
  }
  read_spef -corner $corner $spef
}
puts "ECO: timing before"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# cells and pins before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
# On the routed block the extracted slews and loads are known, so only
# their limits are repaired here. The wire-length rule of the earlier
# stages is left out: in run 109 it split one routed 22 fF net from a
# BUFx10 to a level-0 bank's chip enable (+50 ps of setup) with a BUFx2 and
# a BUFx3, placed without regard to timing, and that path came out of the
# ECO at -38.5 ps with a 98 ps transition.
# scan_en is freed for the slew repair as well as for hold: the resizer
# leaves a constant net alone, and in run 109 three clock-gate test pins on
# the enable tree came out of the routed block at 82.8 to 83.1 ps, over the
# 80 ps limit that sign-off holds in both modes.
global_route -start_incremental

# functional patch of a later ECO, where one is named
# It runs inside the incremental route and before the repair, so that its
# nets are routed again and repaired with the rest.
if {[info exists ::env(ECO_PATCH)]} {
  source $::env(ECO_PATCH)
}

free_scan_enable
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 5
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $utilization_ceiling
hold_scan_enable

# A later ECO's own step between the repair and the legalizer, where one is
# named.
if {[info exists ::env(ECO_AFTER_REPAIR)]} {
  source $::env(ECO_AFTER_REPAIR)
}

# legalize new and resized cells
# Unchanged cells are locked while the placer runs, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name]
                            || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
puts "ECO: [dict size $changed] nets with changed pins"

# kept wires that end inside a pin
# The router cuts wires at its workers' edges, which lie on gcell lines, and
# can leave an end inside a pin with the access point across the line. A
# worker that then opens on the near side finds no access point in its box
# and stops with DRT-1231, so we route such nets again as well.
set grid_step [lindex [[$block getGCellGrid] getGridX] 1]
set pinned_terms {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= 2} {
            dict set pinned_terms [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
set cut_ends {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[dict exists $pinned_terms [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  if {$pins eq {}} {
    continue
  }
  set ends {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ends [$decoder getPoint]
    }
  }
  foreach iterm $pins {
    set box [$iterm getBBox]
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend access [list [expr {$inst_x + $x}] [expr {$inst_y + $y}]]
    }
    foreach end $ends {
      lassign $end x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set apart [expr {$access eq {}}]
      foreach point $access {
        foreach end_coord [list $x $y] access_coord $point {
          set line_below [expr {($end_coord / $grid_step) * $grid_step}]
          set line_above [expr {(($end_coord + $grid_step - 1) / $grid_step) * $grid_step}]
          if {($end_coord < $access_coord && $line_above < $access_coord)
              || ($access_coord < $end_coord && $line_below > $access_coord)} {
            set apart 1
          }
        }
      }
      if {$apart} {
        dict set cut_ends [$net getName] $net
      }
    }
  }
}
puts "ECO: [dict size $cut_ends] untouched nets end inside a pin away from its access point"

# route the changed nets
set reroute [dict merge $changed $cut_ends]
if {[dict size $changed] > 0} {
  foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $reroute] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

  # A DRT-1231 that still comes is met by routing the named cell's nets
  # again, a few rounds at most. The router keeps its design between calls,
  # so a round after an error starts from what the failed one left.
  set route_seconds 0
  set round 1
  while {1} {
    set route_log $reports/7_eco_route_$round.log
    set start [clock seconds]
    set route [list detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1]
    set failed [catch {tee -file $route_log $route} message]
    incr route_seconds [expr {[clock seconds] - $start}]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message] || $round == 3} {
      error "ECO: detailed route round $round stopped with $message"
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      puts "ECO: no access point on $pin, its cell's nets are routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set reroute [$net getName] $net
        }
      }
    }
    incr round
  }
  set stream [open $reports/7_eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "ECO: $round route rounds, [dict size $reroute] nets, $route_seconds s, $violations violations"
  if {$violations > 0} {
    error "ECO: $violations routing violations left, see $reports/7_eco_route_drc.rpt"
  }
  set antenna_violations [check_antennas -report_file $reports/7_eco_antennas.txt]
  if {$antenna_violations > 0} {
    error "ECO: $antenna_violations antenna violations"
  }
} else {
  puts "ECO: nothing to route"
}

# fill and write
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/hzc.lef
source scripts/abstract_lef.tcl

# parasitics and final timing
extract_block $build_dir/final.spef
puts "ECO: timing after"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
