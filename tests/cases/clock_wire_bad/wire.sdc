# Clock of the clock wire case (ps, fF)
create_clock -name clk_core -period 909 [get_ports clk_core]
set_max_transition -clock_path 50 [all_clocks]
