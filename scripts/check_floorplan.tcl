# Floorplan and scan check of a placed hzc database
#
# Usage: CHECK_DB=build/hzc/3_place.odb [START_DB=build/hzc/2_floorplan.odb]
#   openroad -exit scripts/check_floorplan.tcl
# A DEF is read with the flow's LEFs. The exit status is 1 when a check fails.

source flow/config.tcl
set input $::env(CHECK_DB)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures {}
proc verdict {name ok detail} {
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc near {a b} {
  expr {abs($a - $b) <= 0.05}
}

proc points_of {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [um [$point getX]] [um [$point getY]]
  }
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
    set points [lrange $points 0 end-2]
  }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
                    - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($area) / 2.0}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline
set die [points_of [$block getDieAreaPolygon]]
set xs [lsort -real -unique [dict keys [dict create {*}$die]]]
set ys {}
foreach {x y} $die {
  lappend ys $y
}
set ys [lsort -real -unique $ys]
set width [lindex $xs end]
set height [lindex $ys end]
set notch_x [expr {0.6 * $die_width}]
set notch_y [expr {0.375 * $die_width}]
set outline_ok [expr {[llength $die] == 12 && [llength $xs] == 3 && [llength $ys] == 3
  && [near $width $die_width] && [near $height [expr {0.75 * $die_width}]]
  && [near [lindex $xs 1] $notch_x] && [near [lindex $ys 1] $notch_y]}]
verdict outline $outline_ok [format "die %.3f x %.3f with %d vertices, notch corner at %.3f %.3f" \
  $width $height [expr {[llength $die] / 2}] [lindex $xs 1] [lindex $ys 1]]

# empty notch
# OpenROAD covers the notch of a polygon die with a placement blockage and
# routing obstructions on every layer. They keep tools out and draw
# nothing, so they are the only objects allowed there.
proc in_notch {box} {
  lassign $box x0 y0 x1 y1
  expr {$x1 > $::notch_x + 0.001 && $y1 > $::notch_y + 0.001}
}
# A routed wire is read shape by shape: dbWire's bounding box comes back
# from the Tcl interface as an object that has no methods.
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
proc wire_in_notch {wire} {
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set shape [$::wire_shape cget -shape]
      if {[in_notch [box_um $shape]]} {
        return 1
      }
    }
  }
  return 0
}
# highest routing level of a routed wire, vias by their upper layer
proc wire_level {wire} {
  set level 0
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set layer [$::wire_shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
      }
    }
  }
  return $level
}
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [box_um [$inst getBBox]]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[in_notch [box_um [$row getBBox]]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_notch [box_um $shape]]} {
        lappend intruders "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_in_notch $wire]} {
    lappend intruders "wire of [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [box_um $box]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set kinds {}
foreach intruder $intruders {
  dict incr kinds [lindex $intruder 0]
}
verdict notch [expr {[llength $intruders] == 0}] \
  "[llength $intruders] objects in the notch ([join [lmap {kind count} $kinds {list $kind $count}] {, }]) [lrange [lsort -unique $intruders] 0 4]"

# utilization over the L
# The starting figure counts the scan-inserted netlist, taps and macros of
# START_DB (the database after scan insertion), or of CHECK_DB when none is
# given. Timing repair resizes cells as well as adding them, so it cannot
# be subtracted from a placed database. The placed figure counts every
# instance of CHECK_DB but the fillers, which a routed database has in
# every free site.
set core_points [points_of [$block getCoreAreaPolygon]]
set core_area [polygon_area $core_points]

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set used [instance_area $block]
set start_block $block
if {[info exists ::env(START_DB)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set start_block [[$start_db getChip] getBlock]
}
set starting_area [instance_area $start_block]
set starting [expr {100.0 * $starting_area / $core_area}]
set placed [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($starting - $utilization_target) <= $utilization_tolerance
  && $placed <= $utilization_ceiling}] \
  [format "%.2f%% at the start (%.1f um2, target %.1f +- %.1f), %.1f%% placed (at most %.0f), of %.0f um2" \
    $starting $starting_area $utilization_target $utilization_tolerance $placed $utilization_ceiling $core_area]

set macros {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt [expr {$share <= 25.0}] [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells $share]

# macros by master, west to east
proc macros_of {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -real -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
set banks [macros_of fakeram_256x128]
set level1 [macros_of fakeram7_256x32]
set survivors [macros_of fakeram_256x64]
set core_xs {}
set core_ys {}
foreach {x y} $core_points {
  lappend core_xs $x
  lappend core_ys $y
}
set core_west [tcl::mathfunc::min {*}$core_xs]
set core_east [tcl::mathfunc::max {*}$core_xs]
set core_south [tcl::mathfunc::min {*}$core_ys]
set core_north [tcl::mathfunc::max {*}$core_ys]
set core_notch_x [lindex [lsort -real -unique $core_xs] 1]
set core_notch_y $core_north
foreach {x y} $core_points {
  if {[near $x $core_notch_x] && $y < $core_notch_y} {
    set core_notch_y $y
  }
}

# inside the L core: in the long arm or below the notch
proc inside_core {box} {
  lassign $box x0 y0 x1 y1
  set inside_box [expr {$x0 >= $::core_west - 0.001 && $y0 >= $::core_south - 0.001
    && $x1 <= $::core_east + 0.001 && $y1 <= $::core_north + 0.001}]
  expr {$inside_box && ($x1 <= $::core_notch_x + 0.001 || $y1 <= $::core_notch_y + 0.001)}
}

set orientations {}
foreach inst [concat $banks $level1 $survivors] {
  lappend orientations [$inst getOrient]
}
set expected [concat {MY R0 MY R0} R0 {MY R0 MY R0}]
verdict orientation [expr {$orientations eq $expected}] \
  "banks, level 1, survivors: $orientations (expected $expected)"

set placement_errors {}
foreach inst $macros {
  if {![inside_core [box_um [$inst getBBox]]]} {
    lappend placement_errors "[$inst getName] outside the L core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend placement_errors "[$inst getName] not fixed"
  }
}
if {[llength $banks] != 4 || [llength $level1] != 1 || [llength $survivors] != 4} {
  lappend placement_errors "macro count [llength $banks] [llength $level1] [llength $survivors]"
} else {
  foreach bank $banks {
    if {![near [lindex [box_um [$bank getBBox]] 3] $core_north]} {
      lappend placement_errors "[$bank getName] not flush north"
    }
  }
  if {![near [lindex [box_um [[lindex $banks 0] getBBox]] 0] $core_west]} {
    lappend placement_errors "first bank not flush west"
  }
  lassign [box_um [$level1 getBBox]] x0 y0 x1 y1
  if {![near $x0 $core_notch_x] || ![near $y1 $core_notch_y]} {
    lappend placement_errors "level-1 macro not at the inner corner"
  }
  foreach survivor $survivors {
    if {![near [lindex [box_um [$survivor getBBox]] 1] $core_south]} {
      lappend placement_errors "[$survivor getName] not flush south"
    }
  }
}
verdict macros [expr {[llength $placement_errors] == 0}] \
  "[llength $macros] macros [lrange $placement_errors 0 3]"

# long arm: bank row, two channels and the input strip
proc macro_size_of {insts} {
  set master [[lindex $insts 0] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}
set bank_width [lindex [macro_size_of $banks] 0]
set strip [expr {$core_notch_x - $core_west - 4 * $bank_width - 2 * $channel_width}]
verdict long_arm [expr {$strip >= $channel_width - 0.05}] \
  [format "%.2f um of arm less banks and channels leaves a %.2f um input strip" \
    [expr {$core_notch_x - $core_west}] $strip]

# keep-outs
# Each macro side is flush with the core edge or a macro, or faces a
# channel of at least the channel width.
proc side_gap {box side} {
  lassign $box x0 y0 x1 y1
  set gap 1e9
  foreach other $::macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 == $x0 && $oy0 == $y0} {
      continue
    }
    set overlap_y [expr {$oy0 < $y1 - 0.001 && $y0 < $oy1 - 0.001}]
    set overlap_x [expr {$ox0 < $x1 - 0.001 && $x0 < $ox1 - 0.001}]
    switch $side {
      west  { if {$overlap_y && $ox1 <= $x0 + 0.001} { set gap [expr {min($gap, $x0 - $ox1)}] } }
      east  { if {$overlap_y && $ox0 >= $x1 - 0.001} { set gap [expr {min($gap, $ox0 - $x1)}] } }
      south { if {$overlap_x && $oy1 <= $y0 + 0.001} { set gap [expr {min($gap, $y0 - $oy1)}] } }
      north { if {$overlap_x && $oy0 >= $y1 - 0.001} { set gap [expr {min($gap, $oy0 - $y1)}] } }
    }
  }
  switch $side {
    west  { set edge [expr {$x0 - $::core_west}] }
    south { set edge [expr {$y0 - $::core_south}] }
    east  { set edge [expr {($y0 < $::core_notch_y ? $::core_east : $::core_notch_x) - $x1}] }
    north { set edge [expr {($x1 > $::core_notch_x + 0.001 ? $::core_notch_y : $::core_north) - $y1}] }
  }
  expr {min($gap, $edge)}
}
set keepout_errors {}
foreach inst $macros {
  foreach side {west east south north} {
    set gap [side_gap [box_um [$inst getBBox]] $side]
    if {$gap > 0.05 && $gap < $channel_width - 0.05} {
      lappend keepout_errors [format "%s %s %.2f um" [$inst getName] $side $gap]
    }
  }
}
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo + 0.001 && $x0 < $mx1 + $macro_halo - 0.001
        && $y1 > $my0 - $macro_halo + 0.001 && $y0 < $my1 + $macro_halo - 0.001} {
      incr crowded
    }
  }
}
if {$crowded > 0} {
  lappend keepout_errors "$crowded cells inside a macro halo"
}
verdict keepout [expr {[llength $keepout_errors] == 0}] \
  "channels of 0 or at least $channel_width um [lrange $keepout_errors 0 3]"

# pin sides
proc pin_side {bterm} {
  set box [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.001} {
    return west
  }
  if {$y0 <= 0.001} {
    return south
  }
  if {[near $x1 $::notch_x] && $y0 >= $::notch_y - 0.001} {
    return notch
  }
  return elsewhere
}
set pin_errors {}
set pin_layer_errors {}
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set limit_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend pin_layer_errors "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend pin_errors "$name unplaced"
    continue
  }
  switch -glob $name {
    prim_* { set want notch }
    mask_* { set want south }
    default { set want west }
  }
  set side [pin_side $bterm]
  if {$side ne $want} {
    lappend pin_errors "$name on $side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend pin_layer_errors "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_sides [expr {[llength $pin_errors] == 0}] \
  "[llength [$block getBTerms]] ports [lrange $pin_errors 0 3]"

# routing layers
set wire_errors 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[wire_level $wire] > $limit_level} {
    incr wire_errors
  }
}
set max_level [$block getMaxRoutingLayer]
set layers_ok [expr {$top_signal_level <= $limit_level && $max_level <= $limit_level
  && $wire_errors == 0 && [llength $pin_layer_errors] == 0}]
verdict layers $layers_ok \
  "signal layers [join $signal_layers -], $wire_errors nets above M7 [lrange $pin_layer_errors 0 3]"

# scan
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# next scan flop on a net, through any repair buffers
proc next_scan_flop {net} {
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc reaches_port {net port} {
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# port that drives a net, through any repair buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_errors {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend scan_errors "[$inst getName] SE not on scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  lappend scan_errors "$plain_flops flops without scan"
}
set chained 0
set chain_summary {}
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend scan_errors "no scan_in\[$chain\]"
    continue
  }
  set want [expr {$chain < $scan_chains_core ? "clk_core" : "clk_reg"}]
  set flop [next_scan_flop [$port getNet]]
  set length 0
  set last NULL
  while {$flop ne "NULL" && $length <= $scan_flops} {
    if {[clock_port [$flop findITerm CLK]] ne $want} {
      lappend scan_errors "chain $chain crosses to [$flop getName]"
      break
    }
    incr length
    set last $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  if {$last eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend scan_errors "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[string match $sync_first_stage [$last getName]]} {
    lappend scan_errors "chain $chain ends on synchronizer [$last getName]"
  }
  incr chained $length
  lappend chain_summary $length
}
if {$chained != $scan_flops} {
  lappend scan_errors "$chained of $scan_flops scan flops on chains"
}
verdict scan [expr {[llength $scan_errors] == 0}] \
  "$scan_flops scan flops, chains $chain_summary [lrange $scan_errors 0 3]"

if {[llength $failures] > 0} {
  puts "floorplan check FAILED: $failures"
  exit 1
}
puts "floorplan check passed"
