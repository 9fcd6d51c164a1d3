# Derated arcs in the written timing model
#
# write_timing_model sets the SDC's derates aside while it times the
# block, so its arcs carry neither the OCV margins nor the aging of the
# late side. We time each arc again in the same session with the derates
# and write the figures into the model. Setup and hold follow the tool's
# own definition, which gives its figures to 0.01 ps without derates, and
# clock tree latencies come from the clock's latency report.
#
# Each clock-to-output table is moved to the block's own arrival at the
# SDC's output load, where the tool's tables read 5 to 11 ps high. Its base
# arrival already has that load on the pin, and it adds the driver's delay
# from the pin's own capacitance up to the table load on top. The fast
# model serves hold at the top, so its tables take the early arrival where
# the tool writes the late one.

proc picoseconds {seconds} {
  sta::time_sta_ui $seconds
}

proc keep {values_name key value side} {
  upvar $values_name values
  if {![dict exists $values $key] || [tcl::mathfunc::$side [dict get $values $key] $value] == $value} {
    dict set values $key $value
  }
}

proc input_margins {port clock} {
  set margins {}
  foreach rise_fall {rise fall} {
    foreach path_end [find_timing_paths -${rise_fall}_from [get_ports $port] -path_delay min_max \
                        -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      set data [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set side [$path_end min_max]
      set margin [expr {$side eq "max" ? $data - $latency : $latency - $data}]
      keep margins [list $rise_fall $side] [picoseconds [expr {$margin + [$path_end margin]}]] max
    }
  }
  return $margins
}

proc output_arrivals {port clock} {
  set arrivals {}
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay min_max \
                      -group_path_count 4 -endpoint_path_count 4] {
    if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} {
      continue
    }
    set side [$path_end min_max]
    set rise_fall [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
    keep arrivals [list $rise_fall $side] [picoseconds [$path_end data_arrival_time]] $side
  }
  return $arrivals
}

proc tree_latencies {port} {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock [get_name $candidate]
      }
    }
  }
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set report [sta::redirect_string_end]
  set latencies {}
  foreach line [split $report \n] {
    regexp {^\s*(rise|fall) -> } $line -> rise_fall
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies [list $rise_fall min] $early
      dict set latencies [list $rise_fall max] $late
    }
  }
  return $latencies
}

proc table_at {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# arcs of the written model
set stream [open $view]
set lines [split [read -nonewline $stream] \n]
close $stream
set arcs {}
lassign {} pin related type
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    lappend arcs [list $pin $related $type]
  }
}

# derated figures by arc and table
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
set figures {}
set missing {}
set timed {}
foreach arc $arcs {
  lassign $arc pin clock type
  switch $type {
    setup_rising - hold_rising {
      set kind input
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    }
    rising_edge {
      set kind output
      set side $output_side
    }
    min_clock_tree_path - max_clock_tree_path {
      set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      set measured [tree_latencies $pin]
    }
    default {
      continue
    }
  }
  if {$type in {setup_rising hold_rising rising_edge}} {
    if {![dict exists $timed $kind $pin $clock]} {
      set add [expr {[dict exists $timed $kind $pin] ? "-add_delay" : ""}]
      set_${kind}_delay 0 -clock $clock {*}$add [get_ports $pin]
      if {$kind eq "input"} {
        dict set timed $kind $pin $clock [input_margins $pin $clock]
      } else {
        dict set timed $kind $pin $clock [output_arrivals $pin $clock]
      }
    }
    set measured [dict get $timed $kind $pin $clock]
  }
  foreach rise_fall {rise fall} {
    set table [expr {$type in {setup_rising hold_rising} ? "${rise_fall}_constraint" : "cell_$rise_fall"}]
    if {![dict exists $measured [list $rise_fall $side]]} {
      lappend missing "$pin $type $rise_fall"
      continue
    }
    dict set figures [list $pin $clock $type $table] [dict get $measured [list $rise_fall $side]]
  }
}
if {[llength $missing] > 0} {
  error "model: no path found for [llength $missing] arcs of $view: [lrange $missing 0 3]"
}

# rewrite
set output [list \
  "/* Generated by make views (flow/finish.tcl, scripts/model_derates.tcl). Do not edit. */" \
  "/* hzc at the $corner corner with the derates of $sdc_dir/func.sdc, arcs from the pins. */"]
lassign {} pin related type table index
set anchored {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> type
  if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    set index {}
  }
  regexp {^\s*index_1\("([^"]*)"\)} $line -> index
  set key [list $pin $related $type $table]
  if {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest] && [dict exists $figures $key]} {
    set values [split $values ,]
    set figure [dict get $figures $key]
    if {$type eq "rising_edge"} {
      set port [get_ports $pin]
      set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max]
                                              + [sta::port_ext_wire_cap $port max]}]]
      set shift [expr {$figure - [table_at [split $index ,] $values $load]}]
      lappend anchored [format %.1f $shift]
    } else {
      set shift [expr {$figure - [lindex $values 0]}]
    }
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $shift}]]
    }
    set line "${indent}values(\"[join $moved ,]\")$rest"
  }
  lappend output $line
}
set stream [open $view w]
puts $stream [join $output \n]
close $stream
set anchored [lsort -real $anchored]
puts "model: [dict size $figures] arcs of $view timed with derates, clock-to-output tables moved by [lindex $anchored 0] to [lindex $anchored end] ps"
