# Clock trees and repair after the tree (first pass with the tool's tree)

source flow/setup.tcl
load_stage 3_place
set_routing_layers -signal [join $signal_layers -]
load_constraints
set_dont_use [get_lib_cells $place_dont_use]

# trees
# The clock layer range and the clock wire RC come from the set-up script.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -apply_ndr none

# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners
unset_dont_use [get_lib_cells *_SL]
set_dont_use [get_lib_cells $repair_dont_use]
repair_timing -setup -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_utilization
detailed_placement
global_connect
check_placement -verbose

write_db $build_dir/4_cts.odb
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
