# Abstract LEF check against the outline and pin plan
#
# Usage: CHECK_LEF=build/hzc/hzc.lef openroad -no_init -exit scripts/check_abstract.tcl
# CHECK_CONFIG names another settings file than flow/config.tcl. The exit
# status is 1 when a check fails.

set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.tcl"}]
source $config
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/hzc.lef"}]
read_lef $tech_lef
read_lef $lef_file
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "size           FAIL no macro $design in $lef_file"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
set supply_layer M9

set failures {}
proc verdict {name ok detail} {
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc near {a b} {
  expr {abs($a - $b) <= 0.001}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline from the settings
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set outline_rects [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]

# shapes by layer: obstructions, then pins
set shapes {}
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [list OBS [box_um $box]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$mterm getName] [box_um $box]]
    }
  }
}

# size
set width [um [$master getWidth]]
set height [um [$master getHeight]]
lassign [$master getOrigin] origin_x origin_y
set size_ok [expr {[near $width $die_width] && [near $height $die_height]
  && $origin_x == 0 && $origin_y == 0 && [$master getType] eq "BLOCK"}]
verdict size $size_ok [format "SIZE %.3f BY %.3f, CLASS %s, against %.3f x %.3f from %s" \
  $width $height [$master getType] $die_width $die_height $config]

# obstructions against the L
# Every point of the L must be covered on each routing layer up to the
# supply layer, and nothing may lie outside the L on any layer. Both are
# judged on a grid of all rectangle edges.
proc covers {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc compare_with_outline {rects} {
  set xs {}
  set ys {}
  foreach rect [concat $rects $::outline_rects] {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set uncovered 0.0
  set outside 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      set in_outline [covers $::outline_rects $x $y]
      set covered [covers $rects $x $y]
      if {$in_outline && !$covered} {
        set uncovered [expr {$uncovered + $area}]
      } elseif {!$in_outline && $covered} {
        set outside [expr {$outside + $area}]
      }
    }
  }
  list $uncovered $outside
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set outline_errors {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set rects {}
  if {[dict exists $shapes $name]} {
    foreach shape [dict get $shapes $name] {
      if {[lindex $shape 0] eq "OBS"} {
        lappend rects [lindex $shape 1]
      }
    }
  }
  set required [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $supply_level}]
  if {!$required && $rects eq {}} {
    continue
  }
  lassign [compare_with_outline $rects] uncovered outside
  if {($required && $uncovered > 0.001) || $outside > 0.001} {
    lappend outline_errors [format "%s %.1f um2 of the L open, %.1f um2 outside it" $name $uncovered $outside]
  }
}
verdict outline [expr {[llength $outline_errors] == 0}] \
  [format "L of %.3f x %.3f less a %.3f x %.3f notch on M1 to %s %s" $die_width $die_height \
    $notch_width $notch_height $supply_layer [lrange $outline_errors 0 3]]

# empty notch
set intruders {}
dict for {layer layer_shapes} $shapes {
  foreach shape $layer_shapes {
    lassign [lindex $shape 1] x0 y0 x1 y1
    if {$x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001} {
      lappend intruders "[lindex $shape 0] on $layer"
    }
  }
}
set intruders [lsort -unique $intruders]
verdict notch [expr {[llength $intruders] == 0}] \
  [format "%d shapes in the notch above x %.3f, y %.3f %s" [llength $intruders] $notch_x $notch_y \
    [lrange $intruders 0 3]]

# signal pins on their edges and layers
# Each pin layer must run across its edge, so that a wire leaves the pin
# straight into the neighbour, and lie in the signal range.
proc pin_edge {name} {
  switch -glob $name {
    prim_* { return notch }
    mask_* { return south }
    clk_* - rst_* - reg_* - scan_* { return west }
  }
  return none
}
proc on_edge {edge box} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    notch { expr {[near $x1 $::notch_x] && $y0 >= $::notch_y - 0.001 && $y1 <= $::die_height + 0.001} }
    south { expr {[near $y0 0] && $x0 >= -0.001 && $x1 <= $::die_width + 0.001} }
    west { expr {[near $x0 0] && $y0 >= -0.001 && $y1 <= $::die_height + 0.001} }
    default { return 0 }
  }
}
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set edge_errors {}
set layer_errors {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge [pin_edge $name]
  set want_layer [expr {$edge eq "south" ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]
  set want_direction [expr {$edge eq "south" ? "VERTICAL" : "HORIZONTAL"}]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {$boxes eq {}} {
    lappend edge_errors "$name has no shape"
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {![on_edge $edge [box_um $box]]} {
      lappend edge_errors "$name off the $edge edge at [format {%.3f %.3f} {*}[lrange [box_um $box] 0 1]]"
    }
    if {[$layer getName] ne $want_layer || [$layer getDirection] ne $want_direction
        || [$layer getRoutingLevel] > $top_signal_level} {
      lappend layer_errors "$name on [$layer getName]"
    }
  }
}
verdict pin_edges [expr {[llength $edge_errors] == 0}] \
  "$signal_pins signal pins, prim_* on the notch, mask_* south, the rest west [lrange $edge_errors 0 3]"
verdict pin_layers [expr {[llength $layer_errors] == 0}] \
  "$pin_layer_vertical_edge on vertical edges, $pin_layer_horizontal_edge on the south edge, up to [lindex $signal_layers end] [lrange $layer_errors 0 3]"

# supply pins on the top straps, in both arms
set supply_errors {}
set straps {}
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend supply_errors "no $use pin $net"
    continue
  }
  set long_arm 0
  set short_arm 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [box_um $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend supply_errors "$net on [[$box getTechLayer] getName]"
        continue
      }
      if {![near [expr {$x1 - $x0}] $m9_width] || $y1 - $y0 <= $x1 - $x0} {
        lappend supply_errors [format "%s shape at x %.3f is no %.3f um strap" $net $x0 $m9_width]
      }
      if {($x0 + $x1) / 2.0 < $notch_x} {
        incr long_arm
      } else {
        incr short_arm
      }
    }
  }
  if {$long_arm == 0 || $short_arm == 0} {
    lappend supply_errors "$net has $long_arm straps in the long arm and $short_arm in the short one"
  }
  lappend straps "$net $long_arm+$short_arm"
}
verdict supply [expr {[llength $supply_errors] == 0}] \
  "straps on $supply_layer: [join $straps {, }] [lrange $supply_errors 0 3]"

if {[llength $failures] > 0} {
  puts "check_abstract: [llength $failures] failed: $failures"
  exit 1
}
puts "check_abstract: all passed"
