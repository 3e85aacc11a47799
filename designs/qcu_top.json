{
  "top": "qcu_top",
  "files": [
    "rtl/qcu_pkg.sv",
    "rtl/qcu_sync.sv",
    "rtl/qcu_clock_gate.sv",
    "rtl/qcu_rf_64x64.sv",
    "rtl/slice/qcu_slice.sv",
    "rtl/slice/qcu_slice_compaction.sv",
    "rtl/slice/qcu_slice_dispatch.sv",
    "rtl/slice/qcu_slice_queue.sv",
    "rtl/slice/qcu_slice_scoreboard.sv",
    "rtl/slice/qcu_slice_window.sv",
    "rtl/slice/qcu_slice_write_back.sv",
    "rtl/qcu_sram_256x64.sv",
    "rtl/hub/qcu_hub.sv",
    "rtl/hub/qcu_hub_input.sv",
    "rtl/hub/qcu_hub_slice_queue.sv",
    "rtl/hub/qcu_hub_steer.sv",
    "rtl/qcu_rf_128x64.sv",
    "rtl/top/qcu_top.sv",
    "rtl/top/qcu_top_apb.sv",
    "rtl/top/qcu_top_merge.sv",
    "rtl/top/qcu_top_merge_buffer.sv",
    "rtl/top/qcu_top_output.sv",
    "rtl/top/qcu_top_rast.sv",
    "rtl/top/qcu_top_regs.sv",
    "rtl/top/qcu_top_reset.sv",
    "rtl/top/qcu_top_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "qcu_tb",
    "files": [
      "tb/qcu_tb_pkg.sv",
      "tb/qcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "qcu_slice",
    "qcu_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qcu_top/config.mk",
    "sdc": [
      "constraints/qcu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ]
}
