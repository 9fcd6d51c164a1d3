# Scan chains, electrical repair and placed timing

source flow/setup.tcl
load_stage 3_1_global
set_routing_layers -signal [join $signal_layers -]
load_constraints
set_dont_use [get_lib_cells $place_dont_use]
source flow/stitch.tcl

# port buffers
# Each port that switches gets a buffer of its own, so that the outside
# driver and load see one known cell. Where synthesis or repair already
# put a lone buffer at a port, that one serves. Clock ports are left to
# the clock tree.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_L
set clock_ports {clk_core clk_reg}
proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lsearch -all -inline -not [lmap i $iterms {expr {[$i isInputSignal] ? $i : ""}}] {}]
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      continue
    }
  } else {
    set drivers [lsearch -all -inline -not [lmap i $iterms {expr {[$i isOutputSignal] ? $i : ""}}] {}]
    if {[llength $drivers] == 1 && [is_buffer [lindex $drivers 0]]
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      continue
    }
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buffer
  incr added
}
puts "port buffers added: $added"

# scan_en is freed for the repair (free_scan_enable in flow/setup.tcl).
free_scan_enable
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
hold_scan_enable

# setup repair on the placed block
# Only the speed grade repairs here. At 833 ps its placed block starts
# 154 ps short, and a clock tree and router built around that start waste
# their own repair on it. Sizing and threshold swaps close it to within
# 15 ps before the tree.
if {$place_setup_repair} {
  unset_dont_use [get_lib_cells *_SL]
  set_dont_use [get_lib_cells $synth_dont_use]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 \
    -max_utilization $place_repair_utilization
}
global_connect
detailed_placement
check_placement -verbose
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# placed timing at SS and FF
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/3_place_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/3_place_electrical.txt

# worst paths, one line each: slack, start, end, cells
# get_cells -of_objects takes a top-level port's pin for a net of the same
# name, which no longer exists once the port has its own buffer.
proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  return [get_cells -quiet -of_objects $pin]
}
set file [open $reports/3_place_worst_paths.txt w]
puts $file "slack_ps start end cells"
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$end path] pins]]
  set first 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set cell [cell_of [lindex $pins $i]]
    if {[string match -nocase */clk [get_full_name [lindex $pins $i]]]
        && ![string match ICG* [get_property $cell ref_name]]} {
      set first $i
      break
    }
  }
  set start [lindex $pins $first]
  set cells {}
  set buffers 0
  foreach pin [lrange $pins $first end] {
    set cell [cell_of $pin]
    if {[get_property $pin direction] ne "output" || [llength $cell] == 0} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] {} master
    if {[string match BUF* $master]} {
      incr buffers
    } else {
      lappend cells $master
    }
  }
  puts $file [format "%.1f %s %s %s +%d buffers" [expr {[$end slack] * 1e12}] \
    [get_full_name $start] [get_full_name [$end pin]] [join $cells ,] $buffers]
}
close $file
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# supplies
# Every cell and macro supply pin must sit on VDD or VSS.
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# macros
# Each macro must be fixed, inside the core and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

check_setup -verbose -unconstrained_endpoints
