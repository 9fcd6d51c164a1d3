# Fill and the final database

source flow/setup.tcl
load_stage 5_2_route

# fill
# Every row is filled and the taps stay, as the DRC deck wants.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
