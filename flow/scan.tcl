# Scan flops in place of every DFFHQN

source flow/setup.tcl
load_stage 2_3_pins
set block [ord::get_db_block]
set db [ord::get_db]

# Sequential cells other than these have no scan twin or no place here.
set unexpected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
      && ![regexp {^(DFFHQNx[123]|ICGx2)_ASAP7_75t_L$} $master]} {
    lappend unexpected "[$inst getName] $master"
  }
}
if {[llength $unexpected] > 0} {
  error "flops without a scan twin:\n[join $unexpected \n]"
}

# swap
# SDFH has two more pins than DFFHQN, so dbInst swapMaster refuses it. We
# make a new instance of the same name and move its D, CLK and QN over.
# SDFH's QN follows D as DFFHQN's does, so the data keeps its sense.
set scan_enable [$block findNet scan_en]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr count
}
puts "scan flops: $count"

global_connect
write_db $build_dir/2_floorplan.odb
