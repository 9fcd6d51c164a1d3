include = "signoff/hzc.limits.toml"
design = "design.json"
patience = 4

# build folder and database under judgement; -D database=3_place.odb
# judges the placed one
[vars]
build = "build/hzc"
database = "final.odb"

[files]
synth = "$build/synth.v"
odb = "$build/$database"
gds = "$build/final.gds"

# committed hand-off views
# views/ keeps the abstract and the timing models as make views builds them
# into build/hzc/handoff, so a change to either shows in review. make
# update-views copies them over.
[[rebuilt]]
committed = "views/hzc.lef"
built = "$build/handoff/hzc.lef"

[[rebuilt]]
committed = "views/hzc_*.lib"
built = "$build/handoff/hzc_*.lib"

# kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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
# blocks. The block keeps 6 ns for its pin to flop paths. scan_en is timed
# in shift with the same budget, from the mean clk_core arrival.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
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

# ignored input bits
[[allow]]
what = "unread_input"
names = ["prim_data[0]", "prim_data[1]", "prim_data[2]", "prim_data[3]", "prim_data[4]", "prim_data[5]", "prim_data[6]", "prim_data[7]", "prim_data[8]", "prim_data[9]", "prim_data[10]", "prim_data[11]", "prim_data[12]", "prim_data[13]", "prim_data[14]", "prim_data[15]", "prim_data[16]"]
reason = "bits 16 to 0 of the primitive word are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL, the only writable register, has two bits"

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
# synchronizer, in both modes. With scan_en timed in shift, sign-off
# searches that mode too, and no reset bypass exists for scan.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins into three-flop reset synchronizers"

# register crossing
# The read request and acknowledge are levels of a four-phase handshake, and
# the CONTROL bits are quasi-static levels. Each enters the other clock
# through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.acknowledge", "cull_enable", "retest_enable"]
reason = "read request into clk_core, read acknowledge into clk_reg, and CONTROL into clk_core, each a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_select"]
to = ["u_reg_cdc.hold"]
reason = "read select held while the request is open, and the hold register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold"]
to = ["reg_rdata"]
reason = "hold register stable from the acknowledge on, and read data taken only on the synchronized acknowledge"
