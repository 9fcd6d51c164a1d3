# Timing of the routed block at one corner, for its timing model and the
# model's check. Needs the settings, build_dir and corner, and tech_flow
# where the build folder is not the level's. VIEW_MODE=shift reads the shift
# SDC in place of the functional one.

set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "corner must be one of [dict keys $tags]"
}
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _[dict get $tags $corner]_] $libs(slow)] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
if {![info exists tech_flow]} {
  set tech_flow build/$level/tech/tech_flow.tcl
}
source $tech_flow

# functional constraints without the ports' surroundings
# A model's arcs start and end at the block's pins, so the SDC is read
# without its driving cells and port budgets. A driving cell would add its
# delay to every arc, and set_drive cannot take it back afterwards, since
# the timer prefers a driving cell to a drive resistance.
set port_commands {set_driving_cell set_input_delay set_output_delay}
foreach command $port_commands {
  rename $command sdc_$command
  proc $command {args} {}
}
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
read_sdc $sdc_dir/$view_mode.sdc
foreach command $port_commands {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
