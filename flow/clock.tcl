# Clock trees, post-tree repair and detailed placement

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
load_stage 3_place
set_routing_layers -signal [join $signal_layers -]
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc boxes_of {master} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  lsort -real -index 0 $boxes
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc covered {x y} {
  foreach box $::macro_boxes {
    lassign $box west south east north
    if {$x > $west - 2 && $x < $east + 2 && $y > $south - 2 && $y < $north + 2} {
      return 1
    }
  }
  return 0
}

proc clock_output {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Makes a clock buffer at a spot, driven from one net, and moves the given
# loads onto a new net behind it, named after the buffer.
proc add_buffer {name master x y input loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_$::clock_vt] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc centroid {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  list $x $y
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  return $sinks
}

# Splits items {iterm x y} in half across their longer side until each
# group holds at most size and spans at most span in x plus y.
proc bisect {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]
}

proc reach {x y items} {
  tcl::mathfunc::max {*}[lmap item $items {
    expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}
  }]
}

# Leaf and branch buffers below a tap: leaves take clusters of sinks, and
# branches take clusters of leaves, until the tap can drive what is left
# or no cluster gathers more than one load.
proc build_tree {net} {
  set driver [lindex [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {$iterm getInst} else continue
  }] 0]
  lassign [center_of $driver] x y
  set items [sinks_of $net]
  set level 0
  while {1} {
    lassign [expr {$level == 0 ? $::leaf_limits : $::branch_limits}] size distance master
    if {[llength $items] <= $size && [reach $x $y $items] <= $distance} {
      return $level
    }
    set clusters [bisect $items $size [expr {2 * $distance}]]
    if {$level > 0 && [llength $clusters] == [llength $items]} {
      return $level
    }
    set next {}
    foreach cluster $clusters {
      lassign [centroid $cluster] cluster_x cluster_y
      set name clock_[expr {$level == 0 ? "leaf" : "branch"}]_[incr ::tree_count]
      add_buffer $name $master $cluster_x $cluster_y $net [lmap item $cluster {lindex $item 0}]
      lappend next [list [[$::block findInst $name] findITerm A] $cluster_x $cluster_y]
    }
    set items $next
    incr level
  }
}

# Clock cells take clock_vt (SLVT) from the settings. In trials SLVT took
# the slow-corner latency from 465 to 400 ps, and with it the part of each
# path that the derates cannot share, for about 2% of the cells.

# floorplan by query
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set banks [boxes_of fakeram_256x128]
set survivors [boxes_of fakeram_256x64]
set level1 [lindex [boxes_of fakeram7_256x32] 0]
set macro_boxes [concat $banks $survivors [list $level1]]
set bank_row_south [lindex [lsort -real -index 1 $banks] 0 1]
set survivor_north [lindex [lsort -real -index 3 $survivors] end 3]
set core_west $core_margin
set core_south $core_margin
set core_north [expr {$die_height - $core_margin}]

# ribs
# Long ribs run up the two bank-row channels and the input strip to the
# north edge. Short ribs fill the lower half between them and the short
# arm up to the notch, so that no two ribs stand more than rib_pitch apart.
set long_ribs {}
foreach {west east} [list [lindex $banks 0 2] [lindex $banks 1 0] [lindex $banks 2 2] [lindex $banks 3 0] \
                         [lindex $banks 3 2] $notch_x] {
  lappend long_ribs [expr {($west + $east) / 2}]
}
set east_pair [lrange [lsort -real -index 0 $survivors] 2 3]
set east_channel [expr {([lindex $east_pair 0 2] + [lindex $east_pair 1 0]) / 2}]
set ribs {}
set previous ""
foreach x [concat $long_ribs [list $east_channel]] {
  if {$previous ne ""} {
    set count [expr {int(ceil(($x - $previous) / $rib_pitch)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend ribs [list [expr {$previous + $i * ($x - $previous) / ($count + 1)}] $bank_row_south]
    }
  }
  lappend ribs [list $x [expr {$x in $long_ribs ? $core_north : $notch_y}]]
  set previous $x
}

# spine
# It runs between the survivor row and the bank row. We feed it from its
# middle, and each half from its own middle, so that every rib driver sees
# the same wire and no spine net is longer than about half a rib.
set spine_y [expr {($survivor_north + $bank_row_south) / 2}]
set spine_west [lindex $ribs 0 0]
set spine_east [lindex $ribs end 0]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set half_middle(west) [expr {($spine_west + $spine_middle) / 2}]
set half_middle(east) [expr {($spine_middle + $spine_east) / 2}]

# tap spots
# One every tap_pitch along each rib, except where a macro covers it.
set spots {}
foreach rib $ribs {
  lassign $rib x top
  for {set y [expr {$core_south + $tap_pitch / 2}]} {$y < $top - 2} {set y [expr {$y + $tap_pitch}]} {
    if {![covered $x $y]} {
      lappend spots [list [lsearch -exact $ribs $rib] $x $y]
    }
  }
}

proc nearest_spot {x y} {
  set best ""
  foreach spot $::spots {
    lassign $spot rib spot_x spot_y
    set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $spot
    }
  }
  return $nearest
}

# clock gates
# Each gate moves to the middle of the flops that it clocks, so that its
# own tree is short. Its enable has a whole cycle to get there.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [centroid [sinks_of [[$inst findITerm GCLK] getNet]]] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    regsub {_[A-Z]+$} [[$inst getMaster] getName] _$clock_vt master
    $inst swapMaster [$db findMaster $master]
    lappend gates $inst
  }
}

# sinks of clk_core
# Flops and gates go to the nearest tap spot, where the flops share one tap
# and the gates another. Every SRAM gets a tap and a strong driver of its
# own.
set core_clock [$block findNet clk_core]
foreach spot $spots {
  set flop_loads($spot) {}
  set gate_loads($spot) {}
}
set srams {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  lassign [center_of $inst] x y
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } elseif {$inst in $gates} {
    lappend gate_loads([nearest_spot $x $y]) $iterm
  } else {
    lappend flop_loads([nearest_spot $x $y]) $iterm
  }
}

# root and spine
# The root stands in from the pin, which the neighbour's driver reaches
# over a short wire. A feed buffer halfway to the middle of the spine
# keeps both wires short.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_y [um [[$clock_pin getBBox] yMin]]
set root_x [expr {$core_west + 10.0}]
set root_net [add_buffer clock_root BUFx24 $root_x $pin_y $core_clock {}]
set feed_net [add_buffer clock_feed BUFx24 [expr {($root_x + $spine_middle) / 2}] $spine_y $root_net {}]
set middle_net [add_buffer clock_spine BUFx24 $spine_middle $spine_y $feed_net {}]
set trunk {clock_root clock_feed clock_spine}
foreach half {west east} {
  set half_net($half) [add_buffer clock_spine_$half BUFx24 $half_middle($half) $spine_y $middle_net {}]
  lappend trunk clock_spine_$half
}

# ribs
# A long rib has one driver for its part south of the spine and one at the
# spine for its part north of it. With rib_repeaters (settings), the north
# driver reaches only up to rib_split, and a repeater there, on the north
# driver's net, drives the rest. A wire's slew grows with the square of its
# length, so one driver for the whole north part is over the 50 ps clock
# slew limit at its far taps at SS, and a second driver fed from the spine
# would load the spine with its wire up to rib_split.
foreach rib $ribs {
  set index [lsearch -exact $ribs $rib]
  lassign $rib x top
  set half [expr {$x < $spine_middle ? "west" : "east"}]
  set sides [expr {$top <= $bank_row_south ? {both} : $rib_repeaters ? {north upper south} : {north south}}]
  set rib_split($index) [expr {($spine_y + $top) / 2}]
  foreach side $sides {
    set name clock_rib_$index[expr {$side eq "both" ? "" : "_$side"}]
    if {$side eq "upper"} {
      set rib_net($index,$side) [add_buffer $name BUFx24 $x $rib_split($index) $rib_net($index,north) {}]
    } else {
      set rib_net($index,$side) [add_buffer $name BUFx24 $x $spine_y $half_net($half) {}]
    }
    lappend trunk $name
  }
}

proc rib_of {rib y} {
  if {[info exists ::rib_net($rib,both)]} {
    return $::rib_net($rib,both)
  }
  if {$y < $::spine_y} {
    return $::rib_net($rib,south)
  }
  if {[info exists ::rib_net($rib,upper)] && $y >= $::rib_split($rib)} {
    return $::rib_net($rib,upper)
  }
  return $::rib_net($rib,north)
}

# taps
set taps {}
set fixed {}
set leaf_nets {}
foreach spot $spots {
  lassign $spot rib x y
  if {[llength $flop_loads($spot)] > 0} {
    set name clock_tap_[llength $taps]
    lappend leaf_nets [add_buffer $name BUFx16f $x $y [rib_of $rib $y] $flop_loads($spot)]
    lappend taps $name
  }
  if {[llength $gate_loads($spot)] > 0} {
    set name clock_gate_tap_[llength $fixed]
    add_buffer $name BUFx12f $x $y [rib_of $rib $y] $gate_loads($spot)
    lappend fixed $name
  }
}

# A strong buffer right behind each gate drives its tree.
foreach gate $gates {
  lassign [center_of $gate] x y
  set output [[$gate findITerm GCLK] getNet]
  set name clock_gate_drive_[llength $taps]
  lappend leaf_nets [add_buffer $name BUFx24 $x $y $output [lmap item [sinks_of $output] {lindex $item 0}]]
  lappend taps $name
}

# SRAM taps
# The tap stands on the rib, no higher than the middle of the bank row,
# and the driver beside the macro's 25 fF clock pin.
set sram_top [expr {($bank_row_south + $core_north) / 2}]
foreach iterm $srams {
  set box [$iterm getBBox]
  set x [um [$box xMin]]
  set y [expr {[um [$box yMin]] - 1.0}]
  set x [expr {$x + ($x < [lindex [center_of [$iterm getInst]] 0] ? -1.5 : 1.5)}]
  set tap_y [expr {min($y, $sram_top)}]
  lassign [nearest_spot $x $tap_y] rib
  set name clock_sram_tap_[llength $taps]
  set tap_net [add_buffer $name BUFx4 $x $tap_y [rib_of $rib $tap_y] {}]
  add_buffer clock_sram_drive_[llength $taps] BUFx24 $x $y $tap_net [list $iterm]
  lappend taps $name
}

# register clock root at its pin
set register_clock [$block findNet clk_reg]
set register_pin [lindex [[$block findBTerm clk_reg] getBPins] 0]
lappend leaf_nets [add_buffer clock_register_root BUFx8 $root_x \
  [um [[$register_pin getBBox] yMin]] $register_clock [$register_clock getITerms]]
lappend trunk clock_register_root

# A rib side that got no tap loses its driver.
foreach name [lsearch -all -inline $trunk clock_rib_*] {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set trunk [lsearch -all -inline -not -exact $trunk $name]
  }
}

puts [format "clock trunk: spine at y %.1f from x %.1f to %.1f, %d ribs, %d taps" \
  $spine_y $spine_west $spine_east [llength $ribs] [llength $taps]]

# legalize, then hold the trunk and taps where they stand
detailed_placement
foreach name [concat $trunk $taps $fixed] {
  [$block findInst $name] setPlacementStatus FIRM
}

# leaf and branch trees
# leaf_limits bound a leaf buffer's sinks and span, and branch_limits those
# of a tap or branch buffer (settings), which keeps every clock pin under
# the slew limit at the slow corner.
set tree_count 0
set depth {}
foreach net $leaf_nets {
  lappend depth [build_tree $net]
}
puts "clock trees: $tree_count leaf and branch buffers, [lsort -integer -unique $depth] levels"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# Taps differ by the wire of their rib, the depth of their leaf trees and,
# below a gate, the gate itself. Each flop tap, SRAM tap or gate driver
# that runs early gets small buffers in front of it until it meets the
# latest. SRAM clocks are aimed sram_lead earlier than the flops, which
# helps their read paths.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend pins {*}[register_pins [[clock_output $inst] getNet]]
    } else {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_latency {tap} {
  set pins [register_pins [[clock_output [$::block findInst $tap]] getNet]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  foreach tap $taps {
    set latency($tap) [mean_latency $tap]
  }
  if {$round == 0} {
    set latest 0.0
    foreach tap $taps {
      if {![string match *sram* $tap]} {
        set latest [expr {max($latest, $latency($tap))}]
      }
    }
  }
  set added 0
  foreach tap $taps {
    set target [expr {[string match *sram* $tap] ? $latest - $sram_lead : $latest}]
    set count [expr {int(($target - $latency($tap)) / $balance_step + 0.5)}]
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    for {set i 0} {$i < $count} {incr i} {
      set input [$inst findITerm A]
      add_buffer clock_delay_$delay_count BUFx2 $x $y [$input getNet] [list $input]
      incr delay_count
      incr added
    }
  }
  puts [format "balance round %d: target %.1f ps, %d delay buffers added" $round $latest $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set file [open $build_dir/reports/4_tree_taps.txt w]
puts $file "tap latency_ps"
foreach tap $taps {
  puts $file [format "%s %.1f" $tap $latency($tap)]
}
close $file
foreach name [concat $trunk $taps $fixed] {
  [$block findInst $name] setPlacementStatus FIRM
}
write_db $build_dir/4_1_tree.odb

# post-tree repair
# The SDC is read again once the tree stands, so that the port budgets
# count from the mean register clock arrival.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $synth_dont_use]
estimate_parasitics -placement
# scan_en is freed for the slew repair, as at placement (flow/setup.tcl).
free_scan_enable
repair_design -max_wire_length $max_wire_length
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
detailed_placement

# Hold is repaired with scan_en free, so that the chain paths from QN to
# the next SI are held too. Every SRAM input needs 50 ps of hold, so the
# channels beside the pin edges take the most buffers.
free_scan_enable
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $utilization_ceiling
hold_scan_enable
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/4_cts.odb

# post-tree timing at SS and FF
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/4_cts_electrical.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
