diff --git a/designs/qcu_top_eco.json b/designs/qcu_top_eco.json
new file mode 100644
--- /dev/null
+++ b/designs/qcu_top_eco.json
@@ -0,0 +1,104 @@
+{
+  "top": "qcu_top",
+  "files": [
+    "build/eco/src/rtl/qcu_pkg.sv",
+    "build/eco/src/rtl/qcu_sync.sv",
+    "build/eco/src/rtl/qcu_clock_gate.sv",
+    "build/eco/src/rtl/qcu_rf_64x64.sv",
+    "build/eco/src/rtl/slice/qcu_slice.sv",
+    "build/eco/src/rtl/slice/qcu_slice_compaction.sv",
+    "build/eco/src/rtl/slice/qcu_slice_dispatch.sv",
+    "build/eco/src/rtl/slice/qcu_slice_queue.sv",
+    "build/eco/src/rtl/slice/qcu_slice_scoreboard.sv",
+    "build/eco/src/rtl/slice/qcu_slice_window.sv",
+    "build/eco/src/rtl/slice/qcu_slice_write_back.sv",
+    "build/eco/src/rtl/qcu_sram_256x64.sv",
+    "build/eco/src/rtl/hub/qcu_hub.sv",
+    "build/eco/src/rtl/hub/qcu_hub_input.sv",
+    "build/eco/src/rtl/hub/qcu_hub_slice_queue.sv",
+    "build/eco/src/rtl/hub/qcu_hub_steer.sv",
+    "build/eco/src/rtl/qcu_rf_128x64.sv",
+    "build/eco/src/rtl/top/qcu_top.sv",
+    "build/eco/src/rtl/top/qcu_top_apb.sv",
+    "build/eco/src/rtl/top/qcu_top_merge.sv",
+    "build/eco/src/rtl/top/qcu_top_merge_buffer.sv",
+    "build/eco/src/rtl/top/qcu_top_output.sv",
+    "build/eco/src/rtl/top/qcu_top_rast.sv",
+    "build/eco/src/rtl/top/qcu_top_regs.sv",
+    "build/eco/src/rtl/top/qcu_top_reset.sv",
+    "build/eco/src/rtl/top/qcu_top_rob.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.0,
+      "target_ns": 1.0
+    },
+    {
+      "port": "apb_pclk",
+      "period_ns": 10.0,
+      "target_ns": 10.0
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "bench": {
+    "top": "qcu_tb",
+    "files": [
+      "build/eco/src/tb/qcu_tb_pkg.sv",
+      "build/eco/src/tb/qcu_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "seconds": 40,
+    "plusargs": [
+      "+test=workload",
+      "+test=stalls +seed=2",
+      "+test=burst",
+      "+test=zero_coverage",
+      "+test=faulty_core",
+      "+test=core_reset +seed=4",
+      "+test=apb_reset +seed=5",
+      "+test=min_resets +seed=6",
+      "+test=apb_crossing",
+      "+test=registers",
+      "+test=backlog +seed=5"
+    ],
+    "timescale": "1ns/1ps"
+  },
+  "spec": "doc/specification.rst",
+  "model": "build/eco/src/model/qcu.py",
+  "macros": [
+    "fakeregfile_128x64",
+    "fakeregfile_64x64",
+    "fakeram_256x64",
+    "qcu_slice",
+    "qcu_hub"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/qcu_top/config.mk",
+    "sdc": [
+      "constraints/qcu_top_func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  },
+  "more_resets": [
+    {
+      "port": "apb_presetn",
+      "active": "low",
+      "sync": false
+    }
+  ]
+}
