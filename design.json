{
  "top": "lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_sram_256x64.sv",
    "rtl/lsu_sram_128x64.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_apb_regs.sv",
    "rtl/lsu_quota_regs.sv",
    "rtl/lsu_tag_array.sv",
    "rtl/lsu_bank.sv",
    "rtl/lsu_line_state.sv",
    "rtl/lsu_bank_arbiter.sv",
    "rtl/lsu_load_buffer.sv",
    "rtl/lsu_store_buffer.sv",
    "rtl/lsu_writeback.sv",
    "rtl/lsu_miss_table.sv",
    "rtl/lsu_pipe.sv",
    "rtl/lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "model/lsu_ref_model.sv",
      "tb/lsu_tb_pkg.sv",
      "tb/lsu_request_driver.sv",
      "tb/lsu_scoreboard.sv",
      "tb/lsu_l2_model.sv",
      "tb/lsu_apb_driver.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=forward",
      "+test=miss",
      "+test=evict",
      "+test=full",
      "+test=axi_error +stray",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random +seed=1",
      "+test=hazard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lsu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lsu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
