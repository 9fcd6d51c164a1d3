include = ["signoff/hzc.limits.toml", "signoff/hzc_eco3.frozen.toml"]
design = "build/hzc_eco3/src/design.json"
patience = 4

# ECO 3 on ECO 2's routed database of the level (release 1.4)
# make eco3 applies the patches of ECO 1, ECO 2 and ECO 3 to a copy
# of the sources in build/hzc_eco3/src, synthesizes it with release 1.0's
# settings and patches ECO 2's routed database into build/hzc_eco3.
# The start of [frozen] is ECO 2's database as make rebuilds it in
# build/hzc_eco2.
[vars]
build = "build/hzc_eco3"
database = "final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$database"
gds = "$build/final.gds"

# frozen start and own goals
# signoff/hzc_eco3.frozen.toml keeps ports, pins, pin order, outline,
# placement and clock tree against ECO 2's database, names each start
# gate that the patch removed and the three flops that it added to the
# clock tree. No start cell may move. The patch is 10 gates and 3 flops
# (from eco/cone_patch.py on ECO 2's database); the repair may add
# at most one cell for each of them, for the slew of the new nets and the
# hold of the new paths, so 26 cells in all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 26

# committed hand-off views of release 1.4
[[rebuilt]]
committed = "views/release_1.4/hzc.lef"
built = "$build/handoff/hzc.lef"

[[rebuilt]]
committed = "views/release_1.4/hzc_*.lib"
built = "$build/handoff/hzc_*.lib"

[[rebuilt]]
committed = "views/release_1.4/*.sdc"
built = "$build/handoff/*.sdc"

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
# As in release 1.0: they keep their functional budgets in shift.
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

# scan ports in shift and in func, as in release 1.0
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register, SURVIVOR_LIMIT, has eleven bits"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and ECO 1 and ECO 3 put their new flops into them"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins into three-flop reset synchronizers"

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.acknowledge", "reg_ack", "cull_enable", "retest_enable"]
reason = "read and write request into clk_core, its acknowledge into clk_reg, the port's reg_ack register into clk_core, and CONTROL into clk_core, each a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_select"]
to = ["u_reg_cdc.hold"]
reason = "read select held while the request is open, and the hold register loads only on the synchronized request"

# SURVIVOR_LIMIT
# The write flag and data are held from one clk_reg cycle before the
# request rises until the next request starts, which is after the core has
# seen the request fall and reg_ack fall. The core loads the limit and
# raises its acknowledge on the synchronized request, and keeps the limit
# through a core reset on its own acknowledge or the synchronized reg_ack.
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_request_write", "u_regs.core_write_data"]
to = ["u_reg_cdc.limit", "u_reg_cdc.hold", "u_reg_cdc.acknowledge"]
reason = "write flag and data held while the request is open, taken only on the synchronized request and kept on the synchronized reg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold"]
to = ["reg_rdata"]
reason = "hold register stable from the acknowledge on, and read data taken only on the synchronized acknowledge"
