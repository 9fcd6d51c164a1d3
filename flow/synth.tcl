# Flat synthesis of hzc to ASAP7 LVT at SS

yosys -import
source flow/config.tcl
file mkdir $build_dir/reports

# kit cells and macros as black boxes
foreach lib [concat $synth_libs [lsearch -all -inline $libs(slow) */fakeram*]] {
  read_liberty -lib $lib
}

# RTL
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top $design

# synchronizers
# Their flops must keep their names and never merge or move, so they are
# marked before the design is flattened.
proc_clean
yosys proc
foreach module $synth_keep_modules {
  setattr -set keep 1 $module/t:\$dff $module/t:\$sdff
}

# register names
# A flop is named after the net it drives, and flattening leaves several
# names on one net, of which Yosys keeps the shortest (u_reg_cdc.hold
# became read_data). An attribute on each register's own wire makes that
# name win, so flops keep the RTL names that the constraints use.
setattr -set register_name 1 {t:$dff} {%co:+[Q]} {w:*} %i

# generic synthesis
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire

# flops
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $synth_seq_lib {*}$dont_use
opt

# logic
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $synth_buffer 0]"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps \
  -constr $constraints {*}$liberty_args {*}$dont_use
setundef -zero
opt_clean -purge

# ties and port buffers
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
splitnets
insbuf -buf {*}$synth_buffer
opt_clean -purge
check -assert

tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $synth_seq_lib
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
