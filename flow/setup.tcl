# Libraries and common settings for every openroad stage

source flow/config.tcl
set_thread_count $threads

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
  source scripts/tech_setup.tcl
  read_sdc constraints/func.sdc
}
