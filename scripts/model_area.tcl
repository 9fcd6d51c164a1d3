# Footprint area of the block into its timing models
#   [STAGE_DIR=build/hzc] [MODELS="a.lib b.lib"] openroad -no_init -no_splash -exit scripts/model_area.tcl
# A script that has the block loaded may set models and source this file.

# write_timing_model gives the cell the sum of its instances' areas. The
# raster engine reserves the L itself for the block, so the model takes the
# area of the die polygon, which is the bounding box less the notch.
proc polygon_area {points} {
  set twice 0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + wide([$here getX]) * [$next getY] - wide([$next getX]) * [$here getY]}]
  }
  expr {abs($twice) / 2.0}
}

proc footprint_area {} {
  set block [ord::get_db_block]
  set microns [$block getDefUnits]
  set area [polygon_area [odb::Polygon_getPoints [$block getDieAreaPolygon]]]
  expr {$area / ($microns * $microns)}
}

proc set_model_area {view area} {
  set stream [open $view]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set depth 0
  set cell_depth ""
  set replaced 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set cell_depth $depth
    }
    if {$cell_depth ne "" && $depth == $cell_depth + 1 && [regexp {^(\s*)area\s*:\s*[-0-9.eE+]+\s*;?\s*$} $line -> indent]} {
      set line [format "%sarea : %.3f;" $indent $area]
      incr replaced
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    lappend output $line
  }
  if {$replaced != 1} {
    error "model_area: $view has $replaced cell areas, not one"
  }
  set stream [open $view w]
  puts $stream [join $output \n]
  close $stream
}

if {[info exists footprint_only]} {
  return
}

if {![info exists models]} {
  source flow/config.tcl
  if {[info exists ::env(STAGE_DIR)]} {
    set build_dir $::env(STAGE_DIR)
  }
  if {[info exists ::env(MODELS)]} {
    set models $::env(MODELS)
  } else {
    set models [lsearch -all -inline -not [glob $build_dir/views/hzc_*.lib] *_tool.lib]
  }
  read_db $build_dir/final.odb
}
set area [footprint_area]
foreach view $models {
  set_model_area $view $area
  puts [format "model_area: %s, %.3f um2" $view $area]
}
