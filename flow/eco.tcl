# Timing ECO on the routed database: the last setup and hold misses
#
# It reads final.odb with sign-off's extracted parasitics where a sign-off
# run left them (ECO_SPEF_DIR, its SS.spef and FF.spef), repairs, routes
# only the changed nets and writes final.odb, DEF and netlist again. The
# GDS must be streamed again afterwards.

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set reports $build_dir/reports
load_stage final
set_routing_layers -signal [join $signal_layers -]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $synth_dont_use]
set block [ord::get_db_block]

# parasitics
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What each cell and net was is kept, to find the nets to route again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# repair
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization $utilization_ceiling
set_case_analysis 0 [get_ports scan_en]

# Unchanged cells are locked while the placer legalizes, so only new and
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

# The router keeps the old wires of a net whose pins changed or moved, so
# they are taken off first.
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $pin_counts [$net getName]]
      || [dict get $pin_counts [$net getName]] != [llength [$net getITerms]]} {
    dict set changed $net 1
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# route the changed nets
# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO never touched. Then every signal wire goes and the whole
# block is routed again on the same guides.
if {[catch {detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO: $message, routing every net again"
  odb::dbBlock_destroyNetWires $block
  detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1
}
set violations [check_antennas -report_file $reports/7_eco_antennas.txt]
if {$violations > 0} {
  error "$violations antenna violations after the ECO"
}

# fill and write
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
