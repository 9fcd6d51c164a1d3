# Timing ECO on the routed database: the last setup and hold misses
#
# It reads final.odb with sign-off's extracted parasitics where a sign-off
# run left them (ECO_SPEF_DIR, one SPEF a corner), repairs, routes only the
# changed nets and writes final.odb, DEF and netlist again. The GDS must be
# streamed again afterwards.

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
if {$spef_dir ne "" && [file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef
} else {
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Unchanged cells stay where they are, so only new and resized cells move.
remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}

# repair
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization $utilization_ceiling
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# route the changed nets
detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1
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
