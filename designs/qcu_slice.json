{
  "top": "qcu_slice",
  "files": [
    "rtl/qcu_pkg.sv",
    "rtl/qcu_clock_gate.sv",
    "rtl/qcu_rf_64x64.sv",
    "rtl/slice/qcu_slice.sv",
    "rtl/slice/qcu_slice_compaction.sv",
    "rtl/slice/qcu_slice_dispatch.sv",
    "rtl/slice/qcu_slice_queue.sv",
    "rtl/slice/qcu_slice_scoreboard.sv",
    "rtl/slice/qcu_slice_window.sv",
    "rtl/slice/qcu_slice_write_back.sv"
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
    "top": "qcu_slice_tb",
    "files": [
      "tb/qcu_tb_pkg.sv",
      "tb/qcu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=back_to_back",
      "+test=hold8",
      "+test=burst",
      "+test=issue_rules",
      "+test=ids",
      "+test=faulty_core",
      "+test=reset +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qcu.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qcu_slice/config.mk",
    "sdc": [
      "constraints/qcu_slice.sdc"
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
