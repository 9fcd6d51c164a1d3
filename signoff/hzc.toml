include = "signoff/hzc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hzc/synth.v"
odb = "build/hzc/final.odb"
gds = "build/hzc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# functional ports in shift
# They keep their functional budgets, which the 10 ns clocks meet easily,
# so that every port stays timed and hold-checked in both modes.
[[timing.port]]
name = ["prim_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["mask_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan ports in shift
# The outside gets 40% of the 10 ns shift period on each side, for the
# chip's scan routing from the test controller and the clock skew between
# blocks. The block keeps 6 ns for its pin to flop paths.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in func
# Scan data is static in functional use. The ports keep the same 40% share
# of their chain's clock period, so that they stay timed and hold-checked.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan
# The chains are stitched after placement. scan_en is in the RTL already,
# where it opens the clock gates, and is held low to compare the netlists.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# reset pins
# Each is taken only by the first stage of its own domain's reset
# synchronizer. Shift has an entry of its own, since scan reaches the same
# flops there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins into three-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "asynchronous reset pins into three-flop reset synchronizers, scan on their other input"

# register crossing
# The request and acknowledge flops go by the net names that synthesis
# gives them, the d inputs of their synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.u_request_sync.d", "cull_enable", "retest_enable", "u_reg_cdc.u_acknowledge_sync.d", "u_core_reset.stage3"]
reason = "read request and CONTROL into clk_core, read acknowledge and core reset state into clk_reg, each a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["read_select"]
to = ["u_reg_cdc.hold"]
reason = "read select held while the request is open, and the hold register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold"]
to = ["reg_rdata"]
reason = "hold register stable from the acknowledge on, and read data taken only on the synchronized acknowledge"
