# Extraction of the routed block, for the flow and the own layout checks
# The technology LEF gives the cuts no resistance, so the platform's via
# figures go in first. Extraction leaves the timer's parasitics as they
# were, so the SPEF is read back, once for each corner named, or once
# without a corner when none is. Extraction also drops the router's
# patches: write the database before calling this.
proc extract_block {spef {corners {slow fast}}} {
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
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
