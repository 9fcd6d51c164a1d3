# Libraries and common settings for every openroad stage

source flow/config.tcl
set_thread_count $threads
set tech_flow $build_dir/tech/tech_flow.tcl

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# timing views, SS for setup and FF for hold
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  source $::platform_dir/setRC.tcl
}

proc load_constraints {} {
  source $::tech_flow
  read_sdc $::sdc_dir/func.sdc
}

# scan_en during repair
# The functional SDC holds scan_en at 0, and the resizer leaves a constant
# net alone. Repair frees it, so that the enable tree to every scan flop
# and clock gate is buffered, and gives it the shift mode's early budget
# (0 ps from the mean clk_core arrival), so that hold repair sees the
# enable paths that shift mode times. The late budget of 4 ns against the
# 10 ns shift clock is far from binding and is left out here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

source flow/extract.tcl
