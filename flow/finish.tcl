# Fill, routed database and hand-off views
#
# With VIEW_CORNER set (slow, fast or typical) it writes that corner's
# timing model alone, in a session with only that corner's Liberty, since
# with several corners loaded the fast model takes the slow clock-to-output.

if {[info exists ::env(VIEW_CORNER)]} {
  source flow/config.tcl
  set tech_flow $build_dir/tech/tech_flow.tcl
  if {[info exists ::env(STAGE_DIR)]} {
    set build_dir $::env(STAGE_DIR)
  }
  set corner $::env(VIEW_CORNER)
  source scripts/corner_timing.tcl
  file mkdir $build_dir/views
  set view $build_dir/views/hzc_$corner.lib
  write_timing_model -library_name hzc_$corner -cell_name hzc $view
  # The tool's own model stays beside it for the model check's test.
  file copy -force $view $build_dir/views/hzc_${corner}_tool.lib
  source scripts/model_derates.tcl
  exit
}

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set reports $build_dir/reports
load_stage 5_2_route

# fill
# Every free site gets a filler and the taps stay. The placer fills beside
# each flavor with fillers of the same flavor, so both are offered. Decap
# cells are left out, because their metal can come too close to the
# routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# routed database before the ECO
write_db $build_dir/6_final.odb

# parasitics and timing before the ECO
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
extract_block $build_dir/6_final.spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/6_final_electrical.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
