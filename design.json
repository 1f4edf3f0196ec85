{
  "top": "rsq",
  "files": [
    "rtl/rsq_reset_sync.sv",
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_sram_256x128.sv",
    "rtl/rsq_sram_256x64.sv",
    "rtl/rsq_rx.sv",
    "rtl/rsq_version.sv",
    "rtl/rsq_queue.sv",
    "rtl/rsq_assembler.sv",
    "rtl/rsq_part.sv",
    "rtl/rsq_epoch.sv",
    "rtl/rsq_scheduler.sv",
    "rtl/rsq_group_table.sv",
    "rtl/rsq_xbar.sv",
    "rtl/rsq_regs.sv",
    "rtl/rsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsq_tb",
    "files": [
      "tb/rsq_model.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=versions",
      "+test=errors",
      "+test=lost_marker",
      "+test=timeout",
      "+test=credits",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=timeout_sweep",
      "+test=timeout_events"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsq_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rsq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq/setup.tcl",
    "sdc": [
      "flow/rsq/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
