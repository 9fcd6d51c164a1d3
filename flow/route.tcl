# Global routing, repair on routed parasitics, detailed routing and antennas

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set reports $build_dir/reports
load_stage 4_cts
set_routing_layers -signal [join $signal_layers -]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $synth_dont_use]

# global route
# The router stops on overflow, so detailed routing never starts on a
# congested guide.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Extracted parasitics of the routed block read slews up to a third over
# these estimates (run 101: 151 pins over the limit after routing, none
# here), so the repair keeps a margin. scan_en is freed for it: held
# constant here in run 109, its tree was last repaired on placement
# estimates, and three clock-gate test pins came out of the routed block
# at 82.8 to 83.1 ps at SS, over the 80 ps limit.
free_scan_enable
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin \
  -cap_margin $route_cap_margin
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 10
free_scan_enable
repair_timing -hold -hold_margin 10 -max_utilization $utilization_ceiling
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
global_connect
check_placement -verbose
write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_1_grt_hold.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# antennas
# The kit's technology LEF carries no antenna rules, so the check finds
# nothing to repair. It runs anyway and the stage fails on any violation.
set violations [check_antennas -report_file $reports/5_2_antennas.txt]
if {$violations > 0} {
  error "$violations antenna violations after detailed routing"
}
write_db $build_dir/5_2_route.odb
