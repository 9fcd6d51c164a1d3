# Sign-off limits of hzc_1200, the 1.2 GHz speed grade of the hzc block,
# from its specification. Everything but the core clock and the macro power
# is as for the 1.1 GHz block.

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# register clock, asynchronous to the core clock
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift, every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# primitive input interface
# The neighbours' clock-to-output and wire do not shrink with the period,
# so the budgets keep their picoseconds.
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# mask output interface
[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# register port, on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# neighbouring blocks' drivers and pin loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop
# The 1.1 GHz figures (1.2, 0.7 and 0.4 mW) scaled by 1.2 / 1.1 for the
# faster clock.
[power.macro_mw]
fakeram_256x128 = 1.31
fakeram_256x64 = 0.77
fakeram7_256x32 = 0.44

# sustained rate, tiles per lane per cycle, from the workload run
[[goal]]
figure = "bench_test_rate"
min = 0.99

[[goal]]
figure = "bench_update_rate"
min = 0.495

# outline: the 1.1 GHz block's, W = 225 um, so that the grade drops into
# the same notch
[[goal]]
figure = "die_area_um2"
min = 37780
max = 38160
