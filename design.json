{
  "top": "hzc",
  "files": [
    "rtl/hzc_sync.v",
    "rtl/hzc_reset_sync.v",
    "rtl/hzc_clock_gate.v",
    "rtl/hzc_sram_l0.v",
    "rtl/hzc_sram_l1.v",
    "rtl/hzc_sram_surv.v",
    "rtl/hzc_in_queue.v",
    "rtl/hzc_out_queue.v",
    "rtl/hzc_regs.v",
    "rtl/hzc_reg_cdc.v",
    "rtl/hzc_scoreboard.v",
    "rtl/hzc_tile_walker.v",
    "rtl/hzc_issue.v",
    "rtl/hzc_coarse_test.v",
    "rtl/hzc_lane.v",
    "rtl/hzc_bank_slice.v",
    "rtl/hzc_l1_reduce.v",
    "rtl/hzc_mask_unit.v",
    "rtl/hzc_sweep.v",
    "rtl/hzc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hzc_tb",
    "files": ["tb/hzc_model.sv", "tb/hzc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=selfcheck",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=partial +seed=3",
      "+test=spill +seed=4",
      "+test=bins +seed=5",
      "+test=backpressure +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=review",
      "+test=lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hzc_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
