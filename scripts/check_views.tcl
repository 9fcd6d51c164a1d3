# Timing model check against the routed block, one corner a session
#
# Usage: CORNER=slow openroad -no_init -exit scripts/check_views.tcl
# VIEW names another Liberty file than the corner's built model. The exit
# status is 1 when a figure is off by more than 1% or 1 ps.
# VIEW_MODE=shift checks the shift model against the shift SDC, with the
# scan ports too, and CHECK_AREA=1 holds the model's area to the L.

source flow/config.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set corner $::env(CORNER)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "$build_dir/views/hzc_$corner.lib"}]
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func" && ![info exists ::env(VIEW)]} {
  set view $build_dir/views/hzc_$::env(VIEW_MODE)_$corner.lib
}
source scripts/corner_timing.tcl

set failures {}
proc verdict {name ok detail} {
  puts [format "%-18s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

# the model's arcs by pin, then by related pin, timing type and table
if {[catch {read_liberty $view} message]} {
  verdict liberty 0 "$view is not read: $message"
  exit 1
}
set stream [open $view]
set model {}
lassign {} pin related type table index
foreach line [split [read $stream] \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set index {}
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+)} $line -> type
  regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
  regexp {^\s*index_1\("([^"]*)"\)} $line -> index
  if {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
    dict set model $pin [list $related $type $table] [list [split $index ,] [split $values ,]]
  }
}
close $stream

proc table_at {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# own timing at the ports
# With zero port delays and no clock uncertainty, the setup time of an
# input is the period less its slack, its hold time the negative of its
# hold slack, and the clock-to-output delay the period less the output's
# slack, or its hold slack for the early arrival.
set groups {
  prim_data  input  clk_core
  mask_ready input  clk_core
  reg_wdata  input  clk_reg
  prim_ready output clk_core
  mask_valid output clk_core
  mask_bits  output clk_core
  reg_ack    output clk_reg
}
# scan ports in shift
# Chains 0 to 6 are on clk_core and chain 7 on clk_reg, and scan_en reaches
# flops of both clocks. scan_en is timed against one clock at a time, as
# the model's arcs are written, since with both delays set the register
# clock launches it into the clk_core flops under the crossing bound.
set patterns {}
set alone {}
if {$view_mode eq "shift"} {
  set core_chains {0 1 2 3 4 5 6}
  lappend groups \
    scan_en_core  input  clk_core \
    scan_en_reg   input  clk_reg \
    scan_in_core  input  clk_core \
    scan_in_reg   input  clk_reg \
    scan_out_core output clk_core \
    scan_out_reg  output clk_reg
  set patterns [dict create \
    scan_en_core  scan_en \
    scan_en_reg   scan_en \
    scan_in_core  [lmap chain $core_chains { string cat scan_in\[ $chain \] }] \
    scan_in_reg   {scan_in[7]} \
    scan_out_core [lmap chain $core_chains { string cat scan_out\[ $chain \] }] \
    scan_out_reg  {scan_out[7]}]
  set alone {scan_en_core scan_en_reg}
}

proc group_ports {group} {
  if {[dict exists $::patterns $group]} {
    return [get_ports [dict get $::patterns $group]]
  }
  get_ports $group*
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {group direction clock} $groups {
  if {$group ni $alone} {
    set_${direction}_delay 0 -clock $clock [group_ports $group]
  }
}

proc transition {mark} {
  expr {$mark eq "^" ? "rise" : "fall"}
}

proc port_figures {port direction clock} {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  if {$direction eq "input"} {
    set queries [list -rise_from -fall_from]
    set count 1
  } else {
    set queries [list -to]
    set count 4
  }
  set slacks {}
  foreach query $queries {
    foreach path_end [find_timing_paths $query [get_ports $port] -path_delay min_max \
                        -group_path_count $count -endpoint_path_count $count] {
      if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      set side [$path_end min_max]
      if {$direction eq "input"} {
        set rise_fall [string range $query 1 4]
      } else {
        set rise_fall [transition [$path_end end_transition]]
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $slacks $side $rise_fall] || $slack < [dict get $slacks $side $rise_fall]} {
        dict set slacks $side $rise_fall $slack
      }
    }
  }
  set figures {}
  dict for {side by_transition} $slacks {
    dict for {rise_fall slack} $by_transition {
      if {$direction eq "input"} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      } else {
        set kind output_$side
        set value [expr {$side eq "max" ? $period - $slack : $slack}]
      }
      dict set figures $kind $rise_fall $value
    }
  }
  return $figures
}

proc own_figures {} {
  set figures {}
  foreach {group direction clock} $::groups {
    set alone [expr {$group in $::alone}]
    if {$alone} {
      set_${direction}_delay 0 -clock $clock [group_ports $group]
    }
    foreach port [group_ports $group] {
      dict set figures [get_full_name $port] $clock [port_figures [get_full_name $port] $direction $clock]
    }
    if {$alone} {
      unset_${direction}_delay -clock $clock [group_ports $group]
    }
  }
  return $figures
}

# The model's figure for a port: scalar checks, and clock-to-output at the
# port's external load.
proc model_figure {port clock kind rise_fall} {
  if {![dict exists $::model $port]} {
    return ""
  }
  switch $kind {
    setup { set key [list $clock setup_rising ${rise_fall}_constraint] }
    hold { set key [list $clock hold_rising ${rise_fall}_constraint] }
    default { set key [list $clock rising_edge cell_$rise_fall] }
  }
  if {![dict exists $::model $port $key]} {
    return ""
  }
  set load 0.0
  if {$kind ne "setup" && $kind ne "hold"} {
    set object [get_ports $port]
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $object max]
                                            + [sta::port_ext_wire_cap $object max]}]]
  }
  table_at [dict get $::model $port $key] $load
}

# Compares each port of each group and kind, and gives by group and kind
# the worst own figure, the worst modelled one, the largest error as a
# share of the tolerance and in ps, the port count and the missing arcs.
proc compare {figures} {
  set output_kind [expr {$::corner eq "fast" ? "output_min" : "output_max"}]
  set results {}
  foreach {group direction clock} $::groups {
    set kinds [expr {$direction eq "input" ? {setup hold} : [list $output_kind]}]
    foreach kind $kinds {
      set worst_own ""
      set worst_model ""
      set largest_off 0.0
      set largest_ps 0.0
      set ports 0
      set missing {}
      foreach port [group_ports $group] {
        set name [get_full_name $port]
        set model_kind [expr {$direction eq "input" ? $kind : "output"}]
        set own_arcs [expr {[dict exists $figures $name $clock $kind] ? [dict get $figures $name $clock $kind] : {}}]
        foreach rise_fall {rise fall} {
          set own [expr {[dict exists $own_arcs $rise_fall] ? [dict get $own_arcs $rise_fall] : ""}]
          set modelled [model_figure $name $clock $model_kind $rise_fall]
          if {$own eq "" && $modelled eq ""} {
            continue
          }
          if {$own eq "" || $modelled eq ""} {
            lappend missing "$name $rise_fall"
            continue
          }
          set off [expr {abs($modelled - $own)}]
          set allowed [expr {max(1.0, 0.01 * abs($own))}]
          if {$off / $allowed > $largest_off} {
            set largest_off [expr {$off / $allowed}]
            set largest_ps $off
          }
          set worst_of [expr {$kind eq "output_min" ? "min" : "max"}]
          if {$worst_own eq "" || [tcl::mathfunc::$worst_of $own $worst_own] == $own} {
            set worst_own $own
          }
          if {$worst_model eq "" || [tcl::mathfunc::$worst_of $modelled $worst_model] == $modelled} {
            set worst_model $modelled
          }
        }
        incr ports
      }
      dict set results [list $group $kind] [list $worst_own $worst_model $largest_off $largest_ps $ports $missing]
    }
  }
  return $results
}

proc ps {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

# model against the block
set derated [compare [own_figures]]
dict for {key result} $derated {
  lassign $key group kind
  lassign $result own modelled largest_off largest_ps ports missing
  set ok [expr {$own ne "" && $largest_off <= 1.0 && [llength $missing] == 0}]
  verdict ${group}_$kind $ok [format "worst %s ps in the model, %s in the block, largest error %.2f ps (%.2f of the tolerance), %d ports %s" \
    [ps $modelled] [ps $own] $largest_ps $largest_off $ports [lrange $missing 0 3]]
}

# aging derate in the slow model
# The block timed without derates must lie outside the tolerance in every
# setup and clock-to-output group, so the model cannot be a fresh one.
if {$corner eq "slow"} {
  unset_timing_derate
  set plain [compare [own_figures]]
  set shifts {}
  set carried 1
  dict for {key result} $plain {
    lassign $key group kind
    if {$kind eq "hold"} {
      continue
    }
    lassign $result own modelled largest_off
    lappend shifts [format "%s %s %+.1f" $group $kind [expr {$modelled - $own}]]
    if {$largest_off <= 1.0} {
      set carried 0
    }
  }
  verdict derate $carried "model less the block without derates, worst ports (ps): [join $shifts {, }]"
}

# footprint area
# The model must give the L, the die polygon, which must equal the bounding
# box less the notch of the settings.
if {[info exists ::env(CHECK_AREA)] && $::env(CHECK_AREA)} {
  set footprint_only 1
  source scripts/model_area.tcl
  set footprint [footprint_area]
  set outline [expr {$die_width * $die_height - $notch_width * $notch_height}]
  set stream [open $view]
  set modelled ""
  set in_cell 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set in_cell 1
    }
    if {$in_cell && $modelled eq "" && [regexp {^\s*area\s*:\s*([-0-9.eE+]+)} $line -> modelled]} {
      break
    }
  }
  close $stream
  set ok [expr {$modelled ne "" && abs($modelled - $footprint) < 0.01 && abs($footprint - $outline) < 0.01}]
  verdict area $ok [format "model %s um2, die polygon %.3f um2, box less notch %.3f um2" \
    [expr {$modelled eq "" ? "none" : $modelled}] $footprint $outline]
}

if {[llength $failures] > 0} {
  puts "check_views: $corner, [llength $failures] failed: $failures"
  exit 1
}
puts "check_views: $corner, all passed"
