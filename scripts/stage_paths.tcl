# Worst setup path to each endpoint of a database at SS, for the per-stage
# table of a speed grade (scripts/stage_table.py groups them by stage).
#   STAGE_DB=build/hzc_1200/3_place.odb [STAGE_SPEF=...] [STAGE_SDC=...] \
#   STAGE_OUT=paths.txt openroad -no_init -no_splash -exit scripts/stage_paths.tcl
# Without STAGE_SPEF the wires are estimated from placement, and the clocks
# are ideal unless STAGE_TREE=1 (a database with its clock tree). STAGE_SDC
# defaults to the
# level's functional SDC. Each line of the output is: slack in ps,
# endpoint pin, startpoint pin; endpoints with more than 200 ps of slack
# are left out.

source flow/setup.tcl
read_db $::env(STAGE_DB)
source $::platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
  if {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)} {
    set ::clock_tree_built 1
  }
}
source $tech_flow
read_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "$sdc_dir/func.sdc"}]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 200 -corner slow]
set out [open $::env(STAGE_OUT) w]
foreach path $paths {
  puts $out [format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "stage_paths: [llength $paths] endpoints within 200 ps, worst [format %.1f [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 200}]] ps"
