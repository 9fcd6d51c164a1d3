# hzc functional mode at TT (ps, fF), resolved from constraints/func.sdc on the routed block

# core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register clock
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# scan off
# scan_en is low in functional use, which also leaves every clock gate to
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# variation, aging and transition limits
# scripts/tech_setup.tcl derives them from the installed kit (make tech).
# The file is found beside this one, wherever the SDC is read from.
source [file join [file dirname [info script]] tech.sdc]

# port budgets from the mean register clock arrival
# Budgets count from the register nearest the mean clock arrival at the
# TT corner, which is a different register at each corner and arrives
# at a different time, so the hand-off has one SDC for each mode and
# corner. Each delay below is the budget plus that register's arrival
# for an input and less it for an output, the late arrival for -max and
# the early one for -min. Arrivals in ps from the clock edge:
#   clock       early     late  register
#   clk_reg    66.403   79.436  u_regs.core_select[0]$_DFFE_PP_/CLK
#   clk_core  232.008  279.627  u_out_queue.entry[4][50]$_DFFE_PP_/CLK

# primitive input interface
set prim_inputs [get_ports {prim_valid prim_data*}]
set_input_delay -clock clk_core -max 644.627 $prim_inputs
set_input_delay -clock clk_core -min 232.008 $prim_inputs
set_output_delay -clock clk_core -max 85.373 [get_ports prim_ready]
set_output_delay -clock clk_core -min -232.008 [get_ports prim_ready]

# mask output interface
set mask_outputs [get_ports {mask_valid mask_bits* mask_tag*}]
set_input_delay -clock clk_core -max 734.627 [get_ports mask_ready]
set_input_delay -clock clk_core -min 232.008 [get_ports mask_ready]
set_output_delay -clock clk_core -max 175.373 $mask_outputs
set_output_delay -clock clk_core -min -232.008 $mask_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay -clock clk_reg -max 1679.436 $reg_inputs
set_input_delay -clock clk_reg -min 66.403 $reg_inputs
set_output_delay -clock clk_reg -max 1520.564 $reg_outputs
set_output_delay -clock clk_reg -min -66.403 $reg_outputs

# scan chains
# Chains 0 to 6 hold the clk_core flops and chain 7 the clk_reg ones. Scan
# data is static in this mode, but the ports keep the 40% share of their
# chain's period that they have in shift, so they stay timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max 643.227 $core_scan_inputs
set_input_delay -clock clk_core -min 232.008 $core_scan_inputs
set_output_delay -clock clk_core -max 83.973 $core_scan_outputs
set_output_delay -clock clk_core -min -232.008 $core_scan_outputs
set_input_delay -clock clk_reg -max 1679.436 [get_ports {scan_in[7]}]
set_input_delay -clock clk_reg -min 66.403 [get_ports {scan_in[7]}]
set_output_delay -clock clk_reg -max 1520.564 [get_ports {scan_out[7]}]
set_output_delay -clock clk_reg -min -66.403 [get_ports {scan_out[7]}]

# core reset pin
# rst_core_n is asynchronous and feeds only the first stage of the core
# reset synchronizer. We bound that wire to one core period, ignoring clock
# latency, and drop its hold check, since the pin may change at any phase.
# The zero input delay only gives the timer an arrival to bound, and it
# takes no reference pin, because the bound ignores clock latency.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]
# No hold check on the asynchronous pin, as above.
set_false_path -hold -from [get_ports rst_core_n]

# register reset pin
# As for the core reset, bounded to one register period.
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_reg_n]
# No hold check on the asynchronous pin.
set_false_path -hold -from [get_ports rst_reg_n]

# register to core crossings
# Every path from clk_reg into clk_core ends on the first stage of a
# two-flop synchronizer (the read request and the two CONTROL bits) or on
# the core's read hold register, whose select is held from before the read
# request rises until the acknowledge returns, while the register loads only
# once the synchronized request is seen, two core cycles later. We bound the
# whole clock pair to one core period, ignoring clock latency, rather than
# naming the hold flops, whose names synthesis takes from the nets they
# drive. sign-off's crossing check holds the structure behind this bound.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# first stages of the synchronizers into clk_reg
# The scan inputs of the same flops are left out, as chain paths stay in
# one clock and keep their checks.
set sync_first_stages [get_pins u_reg_cdc.u_*_sync.stage1*/D]

# core to register synchronizers
# Bounded and without hold as on the way in.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to $sync_first_stages
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to $sync_first_stages

# held read data into the register port
# The core hold register is loaded in the same core cycle as the
# acknowledge is raised, and the register side takes it only after the
# acknowledge has passed its synchronizer, at least one register period
# later. One core period keeps the data well inside that window.
# The read data registers are found from the pins that they drive.
set rdata_registers [get_fanin -to [get_ports reg_rdata*] -flat -startpoints_only -only_cells]
set data_to_reg [get_pins -of_objects $rdata_registers -filter "name == D"]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to $data_to_reg
# No hold check, as the data is stable when the register loads.
set_false_path -hold -from [get_clocks clk_core] -to $data_to_reg

# routed clock tree
# The figures above hold for the propagated tree under on-chip variation,
# as the block was signed off.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
