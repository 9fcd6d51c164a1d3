# Timing-driven global placement

source flow/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal [join $signal_layers -]
load_constraints
set_dont_use [get_lib_cells $place_dont_use]

global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global.odb
