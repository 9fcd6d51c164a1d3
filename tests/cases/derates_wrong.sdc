# Wrong derates and limits, which check_derates must reject

create_clock -name clk_core -period 909 [get_ports clk_core]

# aging applied to early delays too, which gives hold a credit
set_timing_derate -early -cell_delay [expr {0.95 * 1.06}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 * 1.06}]
set_timing_derate -late -net_delay 1.05

# SRAM views at the standard-cell OCV, without aging
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeram_256x128]

# no clock path limit
set_max_transition 80 [current_design]
