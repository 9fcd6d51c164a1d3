# Global routing on M2 to M7

source flow/setup.tcl
load_stage 4_cts
set_routing_layers -signal [join $signal_layers -]
load_constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $build_dir/reports/5_1_grt_setup.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
