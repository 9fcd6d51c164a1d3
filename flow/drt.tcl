# Detailed routing

source flow/setup.tcl
load_stage 5_1_grt
set_routing_layers -signal [join $signal_layers -]

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb
