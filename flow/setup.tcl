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

# Extraction of the routed block
# The technology LEF gives the cuts no resistance, so the platform's via
# figures go in first. Extraction leaves the timer's parasitics as they
# were, so the SPEF is read back at each corner. Extraction also drops the
# router's patches: write the database before calling this.
proc extract_block {spef} {
  set stream [open $::platform_dir/setRC.tcl]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
