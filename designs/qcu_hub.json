{
  "top": "qcu_hub",
  "files": [
    "rtl/qcu_pkg.sv",
    "rtl/qcu_clock_gate.sv",
    "rtl/qcu_sram_256x64.sv",
    "rtl/hub/qcu_hub.sv",
    "rtl/hub/qcu_hub_input.sv",
    "rtl/hub/qcu_hub_slice_queue.sv",
    "rtl/hub/qcu_hub_steer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qcu_tb",
    "files": [
      "rtl/qcu_sync.sv",
      "rtl/qcu_rf_64x64.sv",
      "rtl/slice/qcu_slice.sv",
      "rtl/slice/qcu_slice_compaction.sv",
      "rtl/slice/qcu_slice_dispatch.sv",
      "rtl/slice/qcu_slice_queue.sv",
      "rtl/slice/qcu_slice_scoreboard.sv",
      "rtl/slice/qcu_slice_window.sv",
      "rtl/slice/qcu_slice_write_back.sv",
      "rtl/qcu_rf_128x64.sv",
      "rtl/top/qcu_top.sv",
      "rtl/top/qcu_top_apb.sv",
      "rtl/top/qcu_top_merge.sv",
      "rtl/top/qcu_top_merge_buffer.sv",
      "rtl/top/qcu_top_output.sv",
      "rtl/top/qcu_top_rast.sv",
      "rtl/top/qcu_top_regs.sv",
      "rtl/top/qcu_top_reset.sv",
      "rtl/top/qcu_top_rob.sv",
      "tb/qcu_tb_pkg.sv",
      "tb/qcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_hub",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=burst",
      "+test=zero_coverage",
      "+test=faulty_core",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=min_resets +seed=6",
      "+test=apb_crossing",
      "+test=registers",
      "+test=backlog +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qcu.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qcu_hub/config.mk",
    "sdc": [
      "constraints/qcu_hub.sdc"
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
