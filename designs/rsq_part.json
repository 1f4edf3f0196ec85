{
  "top": "rsq_part",
  "files": [
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_sram_256x128.sv",
    "rtl/rsq_rx.sv",
    "rtl/rsq_version.sv",
    "rtl/rsq_queue.sv",
    "rtl/rsq_assembler.sv",
    "rtl/rsq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsq_tb",
    "files": [
      "rtl/rsq_reset_sync.sv",
      "rtl/rsq_sram_256x64.sv",
      "rtl/rsq_epoch.sv",
      "rtl/rsq_scheduler.sv",
      "rtl/rsq_group_table.sv",
      "rtl/rsq_xbar.sv",
      "rtl/rsq_regs.sv",
      "rtl/rsq.sv",
      "tb/rsq_model.sv",
      "tb/rsq_tb.sv"
    ],
    "instance": "dut.u_part0",
    "inc": [],
    "data": [],
    "seconds": 40,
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/rsq_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_part/setup.tcl",
    "sdc": [
      "flow/rsq_part/func.sdc"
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
