diff --git a/designs/qcu_slice_eco.json b/designs/qcu_slice_eco.json
new file mode 100644
index 0000000..1fe2d3c
--- /dev/null
+++ b/designs/qcu_slice_eco.json
@@ -0,0 +1,74 @@
+{
+  "top": "qcu_slice",
+  "files": [
+    "build/eco/src/rtl/qcu_pkg.sv",
+    "build/eco/src/rtl/qcu_clock_gate.sv",
+    "build/eco/src/rtl/qcu_rf_64x64.sv",
+    "build/eco/src/rtl/slice/qcu_slice.sv",
+    "build/eco/src/rtl/slice/qcu_slice_compaction.sv",
+    "build/eco/src/rtl/slice/qcu_slice_dispatch.sv",
+    "build/eco/src/rtl/slice/qcu_slice_queue.sv",
+    "build/eco/src/rtl/slice/qcu_slice_scoreboard.sv",
+    "build/eco/src/rtl/slice/qcu_slice_window.sv",
+    "build/eco/src/rtl/slice/qcu_slice_write_back.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.0,
+      "target_ns": 1.0
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "qcu_slice_tb",
+    "files": [
+      "build/eco/src/tb/qcu_tb_pkg.sv",
+      "build/eco/src/tb/qcu_slice_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/eco/src/tests/cases"
+    ],
+    "seconds": 40,
+    "plusargs": [
+      "+test=directed +cases=build/eco/src/tests/cases",
+      "+test=random +seed=1",
+      "+test=random +seed=2",
+      "+test=back_to_back",
+      "+test=hold8",
+      "+test=burst",
+      "+test=issue_rules",
+      "+test=ids",
+      "+test=faulty_core",
+      "+test=reset +seed=3",
+      "+test=sample_rate"
+    ],
+    "timescale": "1ns/1ps"
+  },
+  "spec": "doc/specification.rst",
+  "model": "build/eco/src/model/qcu.py",
+  "macros": [
+    "fakeregfile_64x64"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/qcu_slice/config.mk",
+    "sdc": [
+      "constraints/qcu_slice.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff --git a/tb/qcu_slice_tb.sv b/tb/qcu_slice_tb.sv
index 7f6168a..5ac327b 100644
--- a/tb/qcu_slice_tb.sv
+++ b/tb/qcu_slice_tb.sv
@@ -66,6 +66,8 @@ module qcu_slice_tb;
 
   real period_ns = 1.0;
   string test = "random";
+  string case_folder = "tests/cases";
+  string only_case = "";
   int seed = 1;
   longint cycle = 0;
   longint watchdog_cycles = 20000;
@@ -74,6 +76,8 @@ module qcu_slice_tb;
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("only=%s", only_case));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
     forever #(period_ns / 2.0) clk = ~clk;
@@ -94,6 +98,14 @@ module qcu_slice_tb;
   bit hub_enable = 1'b1;
   longint quads_sent = 0;
 
+  // hold8, burst and issue_rules clear it, because a sample-rate quad takes four lanes and is
+  // then no longer sparse
+  int sample_rate_percent = 50;
+
+  // the other runs stay in quadrant 0, and sample_rate takes quadrant 3, so that qx[3] and qy[3]
+  // are seen at both values
+  logic [1:0] quadrant = 2'd0;
+
   // core side
 
   logic [431:0] core_buffer[$];
@@ -183,6 +195,11 @@ module qcu_slice_tb;
   int case_out_index = 0;
   bit case_compare = 1'b0;
 
+  // descriptors kept by the sample-rate cases
+
+  bit keep_warps = 1'b0;
+  logic [431:0] kept_warps[$];
+
   // rate window
 
   longint rate_start = 0;
@@ -280,6 +297,8 @@ module qcu_slice_tb;
       void'(expected_in.pop_front());
     in_flight[warp] = 1'b1;
     core_buffer.push_back(word);
+    if (keep_warps)
+      kept_warps.push_back(word);
     if (cycle >= rate_start && cycle < rate_stop)
       window_issues++;
   endtask
@@ -551,12 +570,12 @@ module qcu_slice_tb;
   function automatic quad_t make_quad(logic [15:0] shader, logic derivative, logic [15:0] coverage);
     quad_t quad;
     quad.coverage = coverage;
-    quad.qx = 4'($urandom_range(7));
-    quad.qy = 4'($urandom_range(7));
+    quad.qx = {quadrant[0], 3'($urandom_range(7))};
+    quad.qy = {quadrant[1], 3'($urandom_range(7))};
     quad.prim = 8'($urandom);
     quad.shader = shader;
     quad.derivative = derivative;
-    quad.sample_rate = 1'($urandom_range(1));
+    quad.sample_rate = 1'($urandom_range(99) < sample_rate_percent);
     quad.slot = 7'(quads_sent + send_queue.size());
     quad.sent = 0;
     return quad;
@@ -782,6 +801,334 @@ module qcu_slice_tb;
     wait_idle(300);
   endtask
 
+  // sample-rate cases
+  // their lane counts and helper lanes are written out rather than taken from lane_request, so
+  // that a rule misread the same way in the package and in the design still fails
+
+  function automatic quad_t flagged_quad(logic [15:0] shader, logic derivative, logic sample_rate,
+                                         logic [15:0] coverage);
+    quad_t quad;
+    quad = make_quad(shader, derivative, coverage);
+    quad.sample_rate = sample_rate;
+    return quad;
+  endfunction
+
+  function automatic quad_t four_lane_quad(logic [15:0] shader);
+    case ($urandom_range(3))
+      0, 1: return flagged_quad(shader, 1'b0, 1'b1, random_coverage());
+      2: return flagged_quad(shader, 1'b1, 1'($urandom_range(1)), random_coverage());
+      default: return flagged_quad(shader, 1'b0, 1'($urandom_range(1)), 16'hFFFF);
+    endcase
+  endfunction
+
+  function automatic logic [15:0] helper_lanes(logic [431:0] word);
+    logic [15:0] helpers;
+    for (int l = 0; l < 16; l++)
+      helpers[l] = word[48 + 24 * l + 6];
+    return helpers;
+  endfunction
+
+  task automatic expect_warp(int index, int quads, int lanes, logic [15:0] helpers, string what);
+    logic [431:0] word;
+    if (index >= kept_warps.size()) begin
+      fail($sformatf("%s: warp %0d was never issued", what, index));
+      return;
+    end
+    word = kept_warps[index];
+    if (int'(word[14:11]) != quads || int'(word[10:6]) != lanes || helper_lanes(word) != helpers)
+      fail($sformatf("%s: %0d quads, %0d lanes, helper lanes %h, expected %0d, %0d, %h", what,
+                     word[14:11], word[10:6], helper_lanes(word), quads, lanes, helpers));
+    for (int l = 0; l < lanes && l < 16; l++)
+      if (word[48 + 24 * l + 6] != (word[48 + 24 * l + 2 +: 4] == 4'd0))
+        fail($sformatf("%s: lane %0d has helper %0d and samples %h", what, l,
+                       word[48 + 24 * l + 6], word[48 + 24 * l + 2 +: 4]));
+  endtask
+
+  task automatic case_defaults();
+    cfg_age_limit = 8'd40;
+    core_latency = 24;
+    core_latency_spread = 0;
+    core_take_percent = 100;
+    core_hold = 1'b0;
+    core_release_hold = 1'b0;
+    return_out_of_order = 1'b0;
+    return_gap_percent = 0;
+    merge_drain_percent = 100;
+    hub_gap_percent = 0;
+    sample_rate_percent = 50;
+    wait_cycles(4);
+    kept_warps = {};
+  endtask
+
+  task automatic case_one_pixel();
+    send_queue.push_back(flagged_quad(16'h0500, 1'b0, 1'b1, 16'h0001));
+    send_queue.push_back(flagged_quad(16'h0500, 1'b0, 1'b0, 16'h0020));
+    send_queue.push_back(flagged_quad(16'h0500, 1'b0, 1'b1, 16'h0800));
+    send_queue.push_back(flagged_quad(16'h0500, 1'b0, 1'b1, 16'h4000));
+    send_queue.push_back(flagged_quad(16'h0500, 1'b0, 1'b0, 16'h1110));
+    wait_idle(400);
+    expect_warp(0, 5, 16, 16'h0F6E, "one covered pixel beside sparse quads");
+
+    for (int p = 0; p < 4; p++) begin
+      kept_warps = {};
+      send_queue.push_back(flagged_quad(16'h0501, 1'b0, 1'b1, 16'h0001 << (5 * p)));
+      wait_idle(400);
+      expect_warp(0, 1, 4, 16'h000F & ~(16'h0001 << p), $sformatf("lone quad, pixel %0d", p));
+    end
+  endtask
+
+  task automatic case_both_flags();
+    send_queue.push_back(flagged_quad(16'h0510, 1'b1, 1'b1, 16'h0010));
+    send_queue.push_back(flagged_quad(16'h0510, 1'b1, 1'b1, 16'hFFFF));
+    send_queue.push_back(flagged_quad(16'h0510, 1'b1, 1'b0, 16'h0F00));
+    send_queue.push_back(flagged_quad(16'h0510, 1'b0, 1'b1, 16'h000F));
+    send_queue.push_back(flagged_quad(16'h0511, 1'b1, 1'b1, 16'h8000));
+    send_queue.push_back(flagged_quad(16'h0511, 1'b1, 1'b1, 16'h8000));
+    send_queue.push_back(flagged_quad(16'h0512, 1'b0, 1'b0, 16'hFFFF));
+    wait_idle(400);
+    expect_warp(0, 4, 16, 16'hEB0D, "both flags beside one flag each");
+    expect_warp(1, 2, 8, 16'h0077, "both flags, one pixel each");
+  endtask
+
+  // the hub drops every quad with no covered sample, so one reaches the slice only if the hub
+  // fails. such a sample-rate quad still keeps its helper lanes and takes four lanes that are all
+  // helpers. write-back drops them, and the quad leaves in its slot with zero coverage and zero
+  // colour.
+  task automatic case_no_coverage();
+    send_queue.push_back(flagged_quad(16'h0520, 1'b0, 1'b1, 16'h0000));
+    send_queue.push_back(flagged_quad(16'h0520, 1'b0, 1'b1, 16'h0F00));
+    send_queue.push_back(flagged_quad(16'h0520, 1'b0, 1'b0, 16'h00F0));
+    send_queue.push_back(flagged_quad(16'h0521, 1'b0, 1'b1, 16'h0000));
+    wait_idle(400);
+    expect_warp(0, 3, 9, 16'h00BF, "no coverage beside covered quads");
+    expect_warp(1, 1, 4, 16'h000F, "no coverage, alone");
+  endtask
+
+  // the request is formed at the queue head, so a one-pixel sample-rate quad already asks for
+  // four lanes when it meets a window of 13 and must wait for the next warp
+  task automatic case_thirteen_lanes();
+    for (int i = 0; i < 3; i++)
+      send_queue.push_back(flagged_quad(16'h0550, 1'b0, 1'b0, 16'hFFFF));
+    send_queue.push_back(flagged_quad(16'h0550, 1'b0, 1'b0, 16'h0010));
+    send_queue.push_back(flagged_quad(16'h0550, 1'b0, 1'b1, 16'h0100));
+    wait_idle(400);
+    expect_warp(0, 4, 13, 16'h0000, "thirteen lanes before a sample-rate quad");
+    expect_warp(1, 1, 4, 16'h000B, "sample-rate quad after thirteen lanes");
+  endtask
+
+  task automatic case_four_lane_returns();
+    longint measured;
+    int short_warps;
+
+    // back-to-back returns of full warps
+    cfg_age_limit = 8'd32;
+    core_latency = 12;
+    window_out = 0;
+    window_issues = 0;
+    rate_start = cycle + 100;
+    rate_stop = cycle + 1100;
+    measured = measured_warps;
+    for (int i = 0; i < 1200; i++)
+      send_queue.push_back(four_lane_quad(16'h0530));
+    wait_idle(3000);
+    $display("FIGURE sample_rate_quad_out_rate %0.3f",
+             real'(window_out) / real'(rate_stop - rate_start));
+    if (window_out < (rate_stop - rate_start) * 99 / 100)
+      fail($sformatf("four-lane quads: %0d quads out in %0d cycles", window_out,
+                     rate_stop - rate_start));
+    short_warps = 0;
+    foreach (kept_warps[w])
+      if (kept_warps[w][14:11] != 4'd4 || kept_warps[w][10:6] != 5'd16)
+        short_warps++;
+    if (short_warps != 0)
+      fail($sformatf("%0d of %0d warps of four-lane quads are not four quads of 16 lanes",
+                     short_warps, kept_warps.size()));
+
+    // two warps held and returned as four consecutive beats
+    core_latency = 1;
+    for (int round = 0; round < 6; round++) begin
+      core_release_hold = 1'b1;
+      for (int i = 0; i < 8; i++)
+        send_queue.push_back(flagged_quad(16'h0531, 1'b0, 1'b1, random_coverage()));
+      wait_idle(2000);
+      core_release_hold = 1'b0;
+    end
+    if (measured_warps - measured < 250)
+      fail($sformatf("write-back measured on %0d warps of four-lane quads",
+                     measured_warps - measured));
+  endtask
+
+  function automatic logic [15:0] pixel_coverage(logic [3:0] pixels);
+    logic [15:0] coverage;
+    for (int p = 0; p < 4; p++)
+      coverage[4 * p +: 4] = pixels[p] ? 4'($urandom_range(15, 1)) : 4'd0;
+    return coverage;
+  endfunction
+
+  // every lane shades each pixel of every request, as a covered or a helper lane, behind four-lane
+  // sample-rate quads. write-back alternates its two capture sets from warp to warp, so the
+  // second pass is moved by one warp when the first has an even count, and each lane, pixel and
+  // set meet.
+  task automatic case_lane_sweep();
+    logic [15:0] shader;
+    int warps;
+    shader = 16'h0560;
+    warps = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1 && warps % 2 == 0)
+        send_queue.push_back(flagged_quad(16'h0570, 1'b0, 1'b0, 16'h0001));
+      for (int offset = 0; offset < 16; offset++)
+        for (int pixels = 1; pixels < 16; pixels++)
+          for (int keep = 0; keep < 2; keep++) begin
+            if (offset + (keep != 0 ? 4 : $countones(pixels)) > 16)
+              continue;
+            shader ^= 16'h0001;
+            warps++;
+            for (int i = 0; i < offset / 4; i++)
+              send_queue.push_back(flagged_quad(shader, 1'b0, 1'b1,
+                                                pixel_coverage(4'b0001 << $urandom_range(3))));
+            if (offset % 4 != 0)
+              send_queue.push_back(flagged_quad(shader, 1'b0, 1'b0,
+                                                pixel_coverage(4'((1 << (offset % 4)) - 1))));
+            send_queue.push_back(flagged_quad(shader, 1'b0, 1'(keep), pixel_coverage(4'(pixels))));
+          end
+    end
+    wait_idle(6000);
+  endtask
+
+  int mixed_ages[3] = '{4, 17, 40};
+
+  task automatic case_issue_mix();
+    cfg_age_limit = 8'd255;
+    wait_cycles(4);
+
+    // thirteen lanes wait, three sparse lanes fill the warp
+    for (int i = 0; i < 3; i++)
+      send_queue.push_back(flagged_quad(16'h0540, 1'b0, 1'b1, 16'h0002));
+    send_queue.push_back(flagged_quad(16'h0540, 1'b0, 1'b0, 16'h0040));
+    expect_no_issue(60, "thirteen lanes with sample-rate quads");
+    send_queue.push_back(flagged_quad(16'h0540, 1'b0, 1'b0, 16'h7770));
+    expect_issue_within(cycle, 16, "sixteen lanes after sample-rate quads");
+    wait_idle(400);
+    expect_warp(0, 5, 16, 16'h0EEE, "sample-rate quads, then sparse ones");
+
+    // sparse quads first
+    kept_warps = {};
+    for (int i = 0; i < 2; i++)
+      send_queue.push_back(flagged_quad(16'h0541, 1'b0, 1'b0, 16'h0303));
+    for (int i = 0; i < 3; i++)
+      send_queue.push_back(flagged_quad(16'h0541, 1'b0, 1'b1, 16'h0300));
+    expect_issue_within(cycle, 24, "sparse quads, then sample-rate quads");
+    wait_idle(400);
+    expect_warp(0, 5, 16, 16'hBBB0, "sparse quads, then sample-rate quads");
+
+    // a sample-rate quad that does not fit closes the warp and waits alone
+    kept_warps = {};
+    for (int i = 0; i < 3; i++)
+      send_queue.push_back(flagged_quad(16'h0542, 1'b0, 1'b1, 16'h1000));
+    send_queue.push_back(flagged_quad(16'h0542, 1'b0, 1'b0, 16'h0110));
+    send_queue.push_back(flagged_quad(16'h0542, 1'b0, 1'b1, 16'h0001));
+    expect_issue_within(cycle, 24, "sample-rate quad that does not fit");
+    expect_no_issue(100, "lone sample-rate quad under a long age limit");
+    for (int i = 0; i < 3; i++)
+      send_queue.push_back(flagged_quad(16'h0542, 1'b0, 1'b1, 16'h0001));
+    expect_issue_within(cycle, 24, "four sample-rate quads");
+    wait_idle(400);
+    expect_warp(0, 4, 14, 16'h0777, "closed by a sample-rate quad");
+    expect_warp(1, 4, 16, 16'hEEEE, "four sample-rate quads");
+
+    // full window with one sample-rate quad
+    kept_warps = {};
+    for (int i = 0; i < DEPTH - 1; i++)
+      send_queue.push_back(flagged_quad(16'h0543, 1'b0, 1'b0, 16'h0100));
+    send_queue.push_back(flagged_quad(16'h0543, 1'b0, 1'b1, 16'h0100));
+    expect_issue_within(cycle, DEPTH + 24, "full window with a sample-rate quad");
+    wait_idle(400);
+    expect_warp(0, DEPTH, DEPTH + 3, 16'h000B << (DEPTH - 1),
+                "full window with a sample-rate quad");
+
+    // age limits
+    foreach (mixed_ages[i]) begin
+      cfg_age_limit = 8'(mixed_ages[i]);
+      wait_cycles(4);
+      kept_warps = {};
+      send_queue.push_back(flagged_quad(16'h0544, 1'b0, 1'b1, 16'h0080));
+      send_queue.push_back(flagged_quad(16'h0544, 1'b0, 1'b0, 16'h0080));
+      expect_issue_within(cycle, mixed_ages[i] + 24, $sformatf("age limit %0d", mixed_ages[i]));
+      wait_idle(300);
+      expect_warp(0, 2, 5, 16'h000D, $sformatf("age limit %0d", mixed_ages[i]));
+    end
+  endtask
+
+  int reset_sample_rates[3] = '{100, 50, 50};
+
+  task automatic case_core_reset();
+    return_out_of_order = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      sample_rate_percent = reset_sample_rates[round];
+      cfg_age_limit = 8'($urandom_range(12));
+      core_latency = $urandom_range(30, 4);
+      add_random(400, 20);
+      wait_cycles($urandom_range(300, 20));
+      apply_reset(round == 2 ? 6 : $urandom_range(30, 6), 1'b1);
+      core_hold = 1'b1;
+      merge_drain_percent = 0;
+      add_random(80, 0);
+      wait_cycles(200);
+      if (core_buffer.size() != CORE_CREDITS)
+        fail($sformatf("after reset the core holds %0d descriptors, expected %0d",
+                       core_buffer.size(), CORE_CREDITS));
+      core_hold = 1'b0;
+      wait_cycles(100);
+      if (merge_count != MERGE_DEPTH)
+        fail($sformatf("after reset the merge holds %0d quads, expected %0d", merge_count,
+                       MERGE_DEPTH));
+      merge_drain_percent = 100;
+      wait_idle(3000);
+    end
+  endtask
+
+  string sample_rate_case_names[8] = '{"one_pixel", "both_flags", "no_coverage", "thirteen_lanes",
+                                        "four_lane_returns", "issue_mix", "lane_sweep",
+                                        "core_reset"};
+
+  task automatic sample_rate_cases();
+    int errors_before;
+    int passed;
+    int ran;
+    keep_warps = 1'b1;
+    quadrant = 2'd3;
+    passed = 0;
+    ran = 0;
+    foreach (sample_rate_case_names[i]) begin
+      if (only_case != "" && only_case != sample_rate_case_names[i])
+        continue;
+      $display("case %s", sample_rate_case_names[i]);
+      errors_before = errors;
+      case_defaults();
+      case (sample_rate_case_names[i])
+        "one_pixel": case_one_pixel();
+        "both_flags": case_both_flags();
+        "no_coverage": case_no_coverage();
+        "thirteen_lanes": case_thirteen_lanes();
+        "four_lane_returns": case_four_lane_returns();
+        "issue_mix": case_issue_mix();
+        "lane_sweep": case_lane_sweep();
+        "core_reset": case_core_reset();
+      endcase
+      wait_idle(3000);
+      ran++;
+      if (errors == errors_before)
+        passed++;
+      $display("case %s: %s", sample_rate_case_names[i],
+               errors == errors_before ? "pass"
+                                       : $sformatf("FAIL, %0d errors", errors - errors_before));
+    end
+    if (ran == 0)
+      fail($sformatf("no sample-rate case is named %s", only_case));
+    $display("sample-rate cases: %0d of %0d passed", passed, ran);
+  endtask
+
   // runs
 
   initial begin
@@ -800,10 +1147,10 @@ module qcu_slice_tb;
           case_warps[i] = '0;
           case_out[i] = '0;
         end
-        $readmemh("tests/cases/slice_quads.hex", case_quads);
-        name = $sformatf("tests/cases/slice_warps_d%0d.hex", DEPTH);
+        $readmemh({case_folder, "/slice_quads.hex"}, case_quads);
+        name = $sformatf("%s/slice_warps_d%0d.hex", case_folder, DEPTH);
         $readmemh(name, case_warps);
-        $readmemh("tests/cases/slice_out.hex", case_out);
+        $readmemh({case_folder, "/slice_out.hex"}, case_out);
         for (int i = 0; i < CASE_QUADS; i++)
           if (case_warps[i] != '0)
             case_warp_count = i + 1;
@@ -864,6 +1211,7 @@ module qcu_slice_tb;
       end
 
       "hold8": begin
+        sample_rate_percent = 0;
         cfg_age_limit = 8'd255;
         core_release_hold = 1'b1;
         core_latency = 1;
@@ -881,6 +1229,7 @@ module qcu_slice_tb;
       end
 
       "burst": begin
+        sample_rate_percent = 0;
         cfg_age_limit = 8'd32;
         core_latency = 24;
         rate_start = cycle + 200;
@@ -895,6 +1244,7 @@ module qcu_slice_tb;
       end
 
       "issue_rules": begin
+        sample_rate_percent = 0;
         issue_scenarios();
       end
 
@@ -972,6 +1322,10 @@ module qcu_slice_tb;
         end
       end
 
+      "sample_rate": begin
+        sample_rate_cases();
+      end
+
       default: fail($sformatf("unknown test %s", test));
     endcase
 
diff --git a/tb/qcu_tb_pkg.sv b/tb/qcu_tb_pkg.sv
index 52b3b46..8f61764 100644
--- a/tb/qcu_tb_pkg.sv
+++ b/tb/qcu_tb_pkg.sv
@@ -57,10 +57,14 @@ package qcu_tb_pkg;
     return coverage[4*pixel +: 4] != 4'd0;
   endfunction
 
+  function automatic logic keeps_helpers(quad_t quad);
+    return quad.derivative | quad.sample_rate;
+  endfunction
+
   function automatic logic [3:0] lane_request(quad_t quad);
     logic [3:0] mask;
     for (int p = 0; p < 4; p++)
-      mask[p] = quad.derivative | pixel_covered(quad.coverage, p);
+      mask[p] = keeps_helpers(quad) | pixel_covered(quad.coverage, p);
     return mask;
   endfunction
 
