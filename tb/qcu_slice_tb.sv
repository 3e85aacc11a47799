module qcu_slice_tb;
  import qcu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = qcu_pkg::WINDOW_DEPTH;
  localparam int QUEUE_DEPTH = 8;
  localparam int CORE_CREDITS = 4;
  localparam int MERGE_DEPTH = 4;
  localparam int WRITEBACK_LIMIT = 5;
  localparam int CASE_QUADS = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] cfg_age_limit = 8'd32;
  logic in_valid = 1'b0;
  logic [56:0] in_quad = '0;
  logic in_credit;
  logic out_valid;
  logic [6:0] out_slot;
  logic [279:0] out_quad;
  logic out_credit = 1'b0;
  logic disp_valid;
  logic [431:0] disp_data;
  logic disp_credit = 1'b0;
  logic ret_valid = 1'b0;
  logic ret_ready;
  logic [5:0] ret_warp = '0;
  logic ret_beat = 1'b0;
  logic [511:0] ret_data = '0;
  logic stat_warp;
  logic stat_bad_return;
  logic stat_credit_error;
  logic [7:0] scan_out;

  qcu_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cfg_age_limit    (cfg_age_limit),
    .in_valid         (in_valid),
    .in_quad          (in_quad),
    .in_credit        (in_credit),
    .out_valid        (out_valid),
    .out_slot         (out_slot),
    .out_quad         (out_quad),
    .out_credit       (out_credit),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .disp_credit      (disp_credit),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_warp         (ret_warp),
    .ret_beat         (ret_beat),
    .ret_data         (ret_data),
    .stat_warp        (stat_warp),
    .stat_bad_return  (stat_bad_return),
    .stat_credit_error(stat_credit_error)
  );

  // clock and run options

  real period_ns = 1.0;
  string test = "random";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  int errors = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // hub side

  quad_t send_queue[$];
  quad_t expected_in[$];
  int hub_credits = QUEUE_DEPTH;
  int hub_gap_percent = 0;
  bit hub_enable = 1'b1;
  longint quads_sent = 0;

  // core side

  logic [431:0] core_buffer[$];
  typedef struct {
    logic [5:0] warp;
    logic [1023:0] data;
    longint ready;
  } job_t;
  job_t core_jobs[$];
  int core_latency = 24;
  int core_latency_spread = 0;
  int core_take_percent = 100;
  bit core_hold = 1'b0;
  bit core_release_hold = 1'b0;
  int core_batch = 0;
  int batch_stalls = 0;
  bit return_out_of_order = 1'b0;
  int return_gap_percent = 0;
  logic [63:0] filler = 64'hDEAD_BEEF_0BAD_F00D;

  typedef struct {
    logic [5:0] warp;
    logic beat;
    logic [511:0] data;
    int action;
  } beat_t;
  localparam int BEAT_FIRST = 0;
  localparam int BEAT_LAST = 1;
  localparam int BEAT_BOGUS = 2;
  localparam int BEAT_ABANDON = 3;
  beat_t beat_queue[$];
  bit inject_unknown = 1'b0;
  bit inject_lone = 1'b0;
  bit inject_interleave = 1'b0;
  bit inject_credit = 1'b0;
  int expected_bad_returns = 0;
  int expected_credit_errors = 0;
  int seen_bad_returns = 0;
  int seen_credit_errors = 0;
  int seen_warp_pulses = 0;
  longint descriptors = 0;

  bit in_flight[64];
  bit lost[64];
  longint free_since[64];
  quad_t warp_quads[64][$];
  longint last_issue = -100;
  int issue_gap_min = 1000;
  int issue_delay = 0;
  int last_quad_count = 0;

  // merge side

  typedef struct {
    logic [6:0] slot;
    logic [279:0] quad;
    bit first;
    longint beat_edge;
    longint warp_serial;
  } out_t;
  out_t expected_out[$];
  int merge_count = 0;
  int merge_drain_percent = 100;
  longint outs_sent = 0;
  longint credits_sampled = 0;
  longint last_credit_starved = -100;
  longint last_out_busy = 0;
  longint quads_out = 0;
  int worst_writeback = -1;
  int measured_warps = 0;
  longint warp_serial = 0;

  // reset window, in sampled edges

  longint reset_assert_edge = -1000;
  longint reset_release_edge = -1000;
  bit in_reset = 1'b1;
  bit junk_enable = 1'b0;

  // directed case

  logic [56:0] case_quads[CASE_QUADS];
  logic [431:0] case_warps[CASE_QUADS];
  logic [286:0] case_out[CASE_QUADS];
  int case_warp_count = 0;
  int case_warp_index = 0;
  int case_out_index = 0;
  bit case_compare = 1'b0;

  // rate window

  longint rate_start = 0;
  longint rate_stop = 0;
  longint window_out = 0;
  longint window_issues = 0;

  function automatic bit reset_quiet(longint sample);
    return sample >= reset_assert_edge + 3 && (reset_release_edge < reset_assert_edge
                                            || sample <= reset_release_edge + 2);
  endfunction

  function automatic int lowest_stale_free(longint sample);
    for (int w = 0; w < 64; w++)
      if (!in_flight[w] && !lost[w] && free_since[w] <= sample - 8)
        return w;
    return 64;
  endfunction

  // descriptor checks

  task automatic check_descriptor(logic [431:0] word);
    int lanes;
    int count;
    logic [5:0] warp;
    logic [431:0] wanted;
    quad_t next;
    bit blocked;
    int used;

    warp = word[5:0];
    lanes = int'(word[10:6]);
    count = int'(word[14:11]);
    descriptors++;

    if (core_buffer.size() >= CORE_CREDITS)
      fail($sformatf("descriptor sent with %0d held by the core", core_buffer.size()));
    if (cycle - last_issue < 4)
      fail($sformatf("issue %0d cycles after the previous one", cycle - last_issue));
    if (cycle - last_issue < issue_gap_min)
      issue_gap_min = int'(cycle - last_issue);
    last_issue = cycle;
    if (lanes < 1 || lanes > 16)
      fail($sformatf("lane_count %0d", lanes));
    if (count < 1 || count > DEPTH)
      fail($sformatf("quad_count %0d with window depth %0d", count, DEPTH));
    if (word[47:31] != '0)
      fail("reserved header bits set");
    if (in_flight[warp] || lost[warp])
      fail($sformatf("warp id %0d issued while in flight", warp));
    if (int'(warp) > lowest_stale_free(cycle))
      fail($sformatf("warp id %0d taken while id %0d has long been free", warp,
                     lowest_stale_free(cycle)));
    if (count > expected_in.size()) begin
      fail($sformatf("descriptor of %0d quads with %0d sent", count, expected_in.size()));
      return;
    end

    issue_delay = int'(cycle - expected_in[0].sent);
    last_quad_count = count;
    wanted = expected_descriptor(expected_in, 0, count, warp);
    if (word !== wanted)
      fail($sformatf("descriptor %0d differs: got %h expected %h", descriptors, word, wanted));
    for (int q = 1; q < count; q++)
      if (expected_in[q].shader != expected_in[0].shader)
        fail("descriptor mixes programs");

    // a warp that is not full must have met the age limit unless the next quad closed it
    used = 0;
    for (int q = 0; q < count; q++)
      used += request_count(expected_in[q]);
    blocked = 1'b0;
    if (expected_in.size() > count) begin
      next = expected_in[count];
      blocked = next.sent < cycle && (next.shader != expected_in[0].shader
                                      || used + request_count(next) > 16);
    end
    if (used < 16 && count < DEPTH && !blocked
        && cycle - expected_in[0].sent < longint'(cfg_age_limit))
      fail($sformatf("warp %0d of %0d quads issued %0d cycles after its first quad, age limit %0d",
                     warp, count, cycle - expected_in[0].sent, cfg_age_limit));

    if (case_compare) begin
      if (case_warp_index >= case_warp_count)
        fail("more warps than the directed case holds");
      else if ({word[431:6], 6'd0} !== case_warps[case_warp_index])
        fail($sformatf("warp %0d of the directed case differs", case_warp_index));
      case_warp_index++;
    end

    warp_quads[warp] = {};
    for (int q = 0; q < count; q++)
      warp_quads[warp].push_back(expected_in[q]);
    for (int q = 0; q < count; q++)
      void'(expected_in.pop_front());
    in_flight[warp] = 1'b1;
    core_buffer.push_back(word);
    if (cycle >= rate_start && cycle < rate_stop)
      window_issues++;
  endtask

  task automatic complete_warp(logic [5:0] warp);
    if (!in_flight[warp]) begin
      fail($sformatf("bench returned warp %0d that is not in flight", warp));
      return;
    end
    for (int q = 0; q < warp_quads[warp].size(); q++) begin
      out_t entry;
      entry.slot = warp_quads[warp][q].slot;
      entry.quad = output_quad(warp_quads[warp][q]);
      entry.first = q == 0;
      entry.beat_edge = cycle;
      entry.warp_serial = warp_serial;
      expected_out.push_back(entry);
    end
    warp_serial++;
    in_flight[warp] = 1'b0;
    free_since[warp] = cycle + 1;
  endtask

  // one sampled sample of every model

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end

    // ports held in reset
    if (reset_quiet(cycle)) begin
      if (ret_ready)
        fail("ret_ready high in reset");
      if (disp_valid)
        fail("disp_valid high in reset");
      if (out_valid)
        fail("out_valid high in reset");
    end

    if (!in_reset) begin
      // hub
      if (in_credit) begin
        hub_credits++;
        if (hub_credits > QUEUE_DEPTH)
          fail("in_credit beyond the queue depth");
      end

      // merge
      if (out_credit)
        credits_sampled++;
      if (out_valid) begin
        out_t entry;
        outs_sent++;
        quads_out++;
        if (cycle >= rate_start && cycle < rate_stop)
          window_out++;
        if (merge_count >= MERGE_DEPTH)
          fail("out_valid with no output credit");
        merge_count++;
        if (expected_out.size() == 0) begin
          fail($sformatf("unexpected output quad, slot %0d", out_slot));
        end else begin
          entry = expected_out.pop_front();
          if (out_slot !== entry.slot || out_quad !== entry.quad)
            fail($sformatf("output quad differs: slot %0d quad %h, expected slot %0d quad %h",
                           out_slot, out_quad, entry.slot, entry.quad));
          if (case_compare) begin
            if (case_out_index >= CASE_QUADS
                || {out_slot, out_quad} !== case_out[case_out_index])
              fail($sformatf("output %0d of the directed case differs", case_out_index));
            case_out_index++;
          end
          if (entry.first) begin
            int latency;
            latency = int'(cycle - 1 - entry.beat_edge);
            if (last_credit_starved < entry.beat_edge - 1) begin
              measured_warps++;
              if (latency > worst_writeback)
                worst_writeback = latency;
              if (latency > WRITEBACK_LIMIT)
                fail($sformatf("first quad of warp %0d registered %0d cycles after beat 1 (sample %0d)",
                               entry.warp_serial, latency, entry.beat_edge));
            end
          end
        end
      end
      // the slice sees a returned credit a cycle after this bench does, so one credit left
      // here may be none there
      if (outs_sent - credits_sampled >= MERGE_DEPTH - 1)
        last_credit_starved = cycle;
      if (expected_out.size() != 0 || out_valid)
        last_out_busy = cycle;
      if (!ret_ready && cycle - last_out_busy >= 3 && cycle > reset_release_edge + 8)
        fail("ret_ready low with no output waiting");

      // core: descriptors and credits
      if (disp_valid)
        check_descriptor(disp_data);
      if (stat_warp)
        seen_warp_pulses++;
      if (stat_bad_return)
        seen_bad_returns++;
      if (stat_credit_error)
        seen_credit_errors++;

      // return beats
      if (core_batch > 0 && ret_valid && !ret_ready)
        batch_stalls++;
      if (ret_valid && ret_ready) begin
        beat_t sent;
        sent = beat_queue.pop_front();
        if (sent.action == BEAT_LAST)
          complete_warp(sent.warp);
      end
    end

    // drive the next cycle
    if (in_reset) begin
      in_valid <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
      in_quad <= {$urandom, $urandom};
      disp_credit <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
      out_credit <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
      ret_valid <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
      ret_beat <= 1'($urandom_range(1));
      ret_warp <= 6'($urandom_range(63));
    end else begin
      drive_hub();
      drive_merge();
      drive_core();
      drive_returns();
    end
  end

  task automatic drive_hub();
    if (hub_enable && hub_credits > 0 && send_queue.size() != 0
        && $urandom_range(99) >= hub_gap_percent) begin
      quad_t quad;
      quad = send_queue.pop_front();
      quad.sent = cycle + 1;
      in_valid <= 1'b1;
      in_quad <= slice_word(quad);
      expected_in.push_back(quad);
      hub_credits--;
      quads_sent++;
    end else begin
      in_valid <= 1'b0;
      in_quad <= {$urandom, $urandom};
    end
  endtask

  task automatic drive_merge();
    if (merge_count > 0 && $urandom_range(99) < merge_drain_percent) begin
      merge_count--;
      out_credit <= 1'b1;
    end else begin
      out_credit <= 1'b0;
    end
  endtask

  task automatic drive_core();
    disp_credit <= 1'b0;
    if (inject_credit && core_buffer.size() == 0 && !disp_valid && cycle - last_issue > 20
        && expected_in.size() == 0) begin
      disp_credit <= 1'b1;
      inject_credit = 1'b0;
      expected_credit_errors++;
    end else if (core_buffer.size() != 0 && !core_hold && $urandom_range(99) < core_take_percent) begin
      job_t job;
      logic [431:0] word;
      word = core_buffer.pop_front();
      job.warp = word[5:0];
      job.data = core_result(word, filler ^ {32'd0, $urandom});
      job.ready = cycle + core_latency + $urandom_range(core_latency_spread);
      core_jobs.push_back(job);
      disp_credit <= 1'b1;
    end
  endtask

  function automatic int ready_job();
    int limit;
    limit = return_out_of_order ? 3 : 1;
    if (core_batch > 0)
      return core_jobs.size() >= core_batch && core_jobs[core_batch - 1].ready <= cycle
             || core_jobs.size() != 0 && core_jobs[0].ready + 200 <= cycle ? 0 : -1;
    if (core_release_hold)
      return core_jobs.size() >= 2 || core_jobs.size() == 1 && core_jobs[0].ready + 100 <= cycle ? 0 : -1;
    for (int j = 0; j < core_jobs.size() && j < limit; j++)
      if (core_jobs[j].ready <= cycle && (j == 0 || $urandom_range(1)))
        return j;
    return -1;
  endfunction

  task automatic queue_job(int index, bit abandon);
    beat_t first;
    beat_t last;
    job_t job;
    job = core_jobs[index];
    core_jobs.delete(index);
    first.warp = job.warp;
    first.beat = 1'b0;
    first.data = job.data[511:0];
    first.action = abandon ? BEAT_ABANDON : BEAT_FIRST;
    beat_queue.push_back(first);
    if (abandon) begin
      lost[job.warp] = 1'b1;
      expected_bad_returns++;
      return;
    end
    last.warp = job.warp;
    last.beat = 1'b1;
    last.data = job.data[1023:512];
    last.action = BEAT_LAST;
    beat_queue.push_back(last);
  endtask

  task automatic drive_returns();
    int index;
    beat_t bogus;
    if (beat_queue.size() == 0 && !core_hold) begin
      index = ready_job();
      if (inject_unknown && !in_flight[63] && !lost[63]) begin
        bogus.warp = 6'd63;
        bogus.beat = 1'b0;
        bogus.data = {16{$urandom}};
        bogus.action = BEAT_BOGUS;
        beat_queue.push_back(bogus);
        expected_bad_returns++;
        inject_unknown = 1'b0;
      end else if (inject_lone && index >= 0) begin
        bogus.warp = core_jobs[index].warp;
        bogus.beat = 1'b1;
        bogus.data = {16{$urandom}};
        bogus.action = BEAT_BOGUS;
        beat_queue.push_back(bogus);
        expected_bad_returns++;
        inject_lone = 1'b0;
      end else if (inject_interleave && index >= 0 && core_jobs.size() >= 2) begin
        queue_job(0, 1'b1);
        queue_job(0, 1'b0);
        inject_interleave = 1'b0;
      end else if (index >= 0 && core_batch > 0) begin
        while (core_jobs.size() != 0)
          queue_job(0, 1'b0);
      end else if (index >= 0 && $urandom_range(99) >= return_gap_percent) begin
        queue_job(index, 1'b0);
        if (core_release_hold && core_jobs.size() != 0)
          queue_job(0, 1'b0);
      end
    end
    if (beat_queue.size() != 0) begin
      ret_valid <= 1'b1;
      ret_warp <= beat_queue[0].warp;
      ret_beat <= beat_queue[0].beat;
      ret_data <= beat_queue[0].data;
    end else begin
      ret_valid <= 1'b0;
      ret_warp <= 6'($urandom);
      ret_beat <= 1'($urandom);
      ret_data <= {16{$urandom}};
    end
  endtask

  // stimulus helpers

  function automatic quad_t make_quad(logic [15:0] shader, logic derivative, logic [15:0] coverage);
    quad_t quad;
    quad.coverage = coverage;
    quad.qx = 4'($urandom_range(7));
    quad.qy = 4'($urandom_range(7));
    quad.prim = 8'($urandom);
    quad.shader = shader;
    quad.derivative = derivative;
    quad.sample_rate = 1'($urandom_range(1));
    quad.slot = 7'(quads_sent + send_queue.size());
    quad.sent = 0;
    return quad;
  endfunction

  function automatic logic [15:0] random_coverage();
    logic [15:0] coverage;
    do begin
      case ($urandom_range(5))
        0: coverage = 16'hFFFF;
        1: coverage = 16'($urandom) & 16'h0F0F;
        2: coverage = 16'($urandom) & 16'h00F0;
        3: coverage = 16'h1 << $urandom_range(15);
        default: coverage = 16'($urandom);
      endcase
    end while (coverage == 0);
    return coverage;
  endfunction

  task automatic add_random(int count, int change_percent);
    logic [15:0] shader;
    logic derivative;
    shader = 16'h0100;
    derivative = 1'b0;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < change_percent) begin
        shader = 16'h0100 + 16'($urandom_range(3));
        derivative = 1'($urandom_range(3) == 0);
      end
      send_queue.push_back(make_quad(shader, derivative, random_coverage()));
    end
  endtask

  task automatic add_sparse_burst(int count);
    logic [15:0] patterns[6] = '{16'h00FF, 16'h0F0F, 16'hF00F, 16'h0FF0, 16'hF0F0, 16'hFF00};
    logic [15:0] shader;
    int left;
    shader = 16'h0100;
    left = 0;
    for (int i = 0; i < count; i++) begin
      if (left == 0) begin
        shader = 16'h0100 + 16'((int'(shader) + 1 + $urandom_range(2)) % 4);
        left = $urandom_range(12, 3);
      end
      send_queue.push_back(make_quad(shader, 1'b0, patterns[$urandom_range(5)]));
      left--;
    end
  endtask

  // the sequence changes controls at the falling sample, away from the models' sampling sample

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 12; i++) begin
      @(negedge clk);
      if (send_queue.size() == 0 && expected_in.size() == 0 && expected_out.size() == 0
          && core_buffer.size() == 0 && core_jobs.size() == 0 && beat_queue.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 12)
      fail($sformatf("not idle after %0d cycles: %0d to send, %0d in the window, %0d to output",
                     limit, send_queue.size(), expected_in.size(), expected_out.size()));
  endtask

  // junk on the inputs stops a cycle issued release, so that none of it is still in an input
  // register when the logic leaves reset

  task automatic apply_reset(int length, bit junk);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    junk_enable = 1'b0;
    reset_assert_edge = cycle;
    wait_cycles(2);
    junk_enable = junk;
    wait_cycles(length - 3);
    junk_enable = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    reset_release_edge = cycle;
    send_queue = {};
    expected_in = {};
    expected_out = {};
    core_buffer = {};
    core_jobs = {};
    beat_queue = {};
    hub_credits = QUEUE_DEPTH;
    merge_count = 0;
    outs_sent = 0;
    credits_sampled = 0;
    last_issue = -100;
    for (int w = 0; w < 64; w++) begin
      in_flight[w] = 1'b0;
      lost[w] = 1'b0;
      free_since[w] = -100;
    end
    wait_cycles(1);
    in_reset = 1'b0;
  endtask

  task automatic check_counts();
    if (seen_warp_pulses != descriptors)
      fail($sformatf("%0d stat_warp pulses for %0d descriptors", seen_warp_pulses, descriptors));
    if (seen_bad_returns != expected_bad_returns)
      fail($sformatf("%0d stat_bad_return pulses, expected %0d", seen_bad_returns,
                     expected_bad_returns));
    if (seen_credit_errors != expected_credit_errors)
      fail($sformatf("%0d stat_credit_error pulses, expected %0d", seen_credit_errors,
                     expected_credit_errors));
  endtask

  // issue rule scenarios with a long age limit, so that any issue comes from the rule under test

  task automatic expect_issue_within(longint from, int limit, string what);
    longint issued;
    issued = descriptors;
    while (descriptors == issued && cycle - from <= limit)
      @(negedge clk);
    if (descriptors == issued)
      fail($sformatf("%s: no issue within %0d cycles", what, limit));
  endtask

  task automatic expect_no_issue(int span, string what);
    longint issued;
    issued = descriptors;
    wait_cycles(span);
    if (descriptors != issued)
      fail($sformatf("%s: issued early", what));
  endtask

  int age_values[5] = '{0, 1, 5, 17, 40};

  task automatic issue_scenarios();
    longint start;
    int age;
    int lone_delay;

    // sixteen lanes issue at once
    cfg_age_limit = 8'd255;
    for (int i = 0; i < 4; i++)
      send_queue.push_back(make_quad(16'h0200, 1'b0, 16'hFFFF));
    start = cycle;
    expect_issue_within(start, 16, "sixteen lanes");
    wait_idle(400);

    // full window of single-lane quads
    for (int i = 0; i < DEPTH; i++)
      send_queue.push_back(make_quad(16'h0201, 1'b0, 16'h0010));
    start = cycle;
    expect_issue_within(start, DEPTH + 16, "full window");
    wait_idle(400);

    // three lanes wait for the age limit while nothing else arrives
    for (int i = 0; i < 3; i++)
      send_queue.push_back(make_quad(16'h0202, 1'b0, 16'h0001));
    expect_no_issue(200, "partial warp under a long age limit");
    send_queue.push_back(make_quad(16'h0203, 1'b0, 16'h0001));
    start = cycle;
    expect_issue_within(start, 16, "shader change");
    wait_idle(600);

    // a quad that does not fit
    for (int i = 0; i < 3; i++)
      send_queue.push_back(make_quad(16'h0204, 1'b1, 16'h000F));
    send_queue.push_back(make_quad(16'h0204, 1'b0, 16'h0F00));
    expect_no_issue(60, "thirteen lanes");
    send_queue.push_back(make_quad(16'h0204, 1'b0, 16'hFFFF));
    start = cycle;
    expect_issue_within(start, 16, "request that does not fit");
    wait_idle(600);

    // a program change closes a warp, and quads of the new program that arrive one by one
    // afterwards all join the next warp
    for (int i = 0; i < 2; i++)
      send_queue.push_back(make_quad(16'h0206, 1'b0, 16'hFFFF));
    send_queue.push_back(make_quad(16'h0207, 1'b0, 16'hFFFF));
    expect_issue_within(cycle, 16, "program change");
    if (last_quad_count != 2)
      fail($sformatf("program change closed a warp of %0d quads, expected 2", last_quad_count));
    for (int i = 0; i < 3; i++) begin
      wait_cycles(3 + 2 * i);
      send_queue.push_back(make_quad(16'h0207, 1'b0, 16'hFFFF));
    end
    expect_issue_within(cycle, 16, "sixteen lanes after a program change");
    if (last_quad_count != 4)
      fail($sformatf("warp after a program change has %0d quads, expected 4", last_quad_count));
    wait_idle(400);

    // age limits
    foreach (age_values[i]) begin
      age = age_values[i];
      cfg_age_limit = 8'(age);
      wait_cycles(4);
      send_queue.push_back(make_quad(16'h0205, 1'b0, 16'h0100));
      start = cycle;
      expect_issue_within(start, age + 16, $sformatf("age limit %0d", age));
      wait_idle(300);
    end

    // a lone quad under age limit 0 issues a fixed time after it is sent, however long the
    // slice was idle before, so the issue spacing never delays a warp that is allowed to go
    cfg_age_limit = 8'd0;
    lone_delay = -1;
    for (int gap = 0; gap < 8; gap++) begin
      wait_idle(300);
      wait_cycles(gap);
      send_queue.push_back(make_quad(16'h0208, 1'b0, 16'h0100));
      expect_issue_within(cycle, 16, "lone quad");
      if (lone_delay < 0)
        lone_delay = issue_delay;
      else if (issue_delay != lone_delay)
        fail($sformatf("lone quad issued %0d cycles after it was sent, earlier ones %0d", issue_delay,
                       lone_delay));
    end
    $display("lone quad issued %0d cycles after it was sent", lone_delay);
    wait_idle(300);
  endtask

  // runs

  initial begin
    string name;
    $display("window depth %0d, test %s, seed %0d", DEPTH, test, seed);
    for (int w = 0; w < 64; w++)
      free_since[w] = -100;
    wait_cycles(3);
    apply_reset(6, 1'b0);
    wait_cycles(4);

    case (test)
      "directed": begin
        for (int i = 0; i < CASE_QUADS; i++) begin
          case_quads[i] = '0;
          case_warps[i] = '0;
          case_out[i] = '0;
        end
        $readmemh("tests/cases/slice_quads.hex", case_quads);
        name = $sformatf("tests/cases/slice_warps_d%0d.hex", DEPTH);
        $readmemh(name, case_warps);
        $readmemh("tests/cases/slice_out.hex", case_out);
        for (int i = 0; i < CASE_QUADS; i++)
          if (case_warps[i] != '0)
            case_warp_count = i + 1;
        if (case_quads[CASE_QUADS - 1] == '0 || case_warp_count == 0
            || case_out[CASE_QUADS - 1] == '0)
          fail("directed case files are missing or short");
        case_compare = 1'b1;
        cfg_age_limit = 8'd255;
        for (int i = 0; i < CASE_QUADS; i++)
          send_queue.push_back(from_slice_word(case_quads[i]));
        wait_idle(3000);
        if (case_warp_index != case_warp_count || case_out_index != CASE_QUADS)
          fail($sformatf("directed case: %0d of %0d warps, %0d of %0d quads", case_warp_index,
                         case_warp_count, case_out_index, CASE_QUADS));
      end

      "random": begin
        int ages[6] = '{0, 1, 3, 8, 20, 32};
        cfg_age_limit = 8'(ages[$urandom_range(5)]);
        hub_gap_percent = $urandom_range(40);
        core_latency = $urandom_range(30, 6);
        core_latency_spread = $urandom_range(20);
        core_take_percent = $urandom_range(100, 30);
        return_out_of_order = 1'b1;
        return_gap_percent = $urandom_range(50);
        merge_drain_percent = $urandom_range(100, 25);
        $display("age limit %0d, hub gaps %0d%%, core latency %0d+%0d, merge drain %0d%%",
                 cfg_age_limit, hub_gap_percent, core_latency, core_latency_spread,
                 merge_drain_percent);
        add_random(1200, 15);
        wait_idle(12000);
      end

      "back_to_back": begin
        cfg_age_limit = 8'd32;
        core_latency = 12;
        rate_start = cycle + 100;
        rate_stop = cycle + 1100;
        for (int i = 0; i < 1200; i++)
          send_queue.push_back(make_quad(16'h0300, 1'b0, 16'hFFFF));
        wait_idle(3000);
        $display("FIGURE b2b_quad_out_rate %0.3f", real'(window_out) / real'(rate_stop - rate_start));
        $display("FIGURE b2b_warp_issue_rate %0.3f",
                 real'(window_issues) / real'(rate_stop - rate_start));
        if (window_out < (rate_stop - rate_start) * 99 / 100)
          fail($sformatf("back-to-back returns: %0d quads out in %0d cycles", window_out,
                         rate_stop - rate_start));

        // one-quad warps returned eight at a time, so both capture sets turn over as fast as beats
        // arrive
        core_latency = 4;
        core_batch = 8;
        for (int i = 0; i < 96; i++)
          send_queue.push_back(make_quad(16'h0310 + 16'(i % 2), 1'b0, 16'h000F << (4 * (i % 4))));
        wait_idle(3000);
        core_batch = 0;
        $display("batched returns: %0d cycles with ret_valid high and ret_ready low", batch_stalls);
      end

      "hold8": begin
        cfg_age_limit = 8'd255;
        core_release_hold = 1'b1;
        core_latency = 1;
        for (int i = 0; i < 16; i++)
          send_queue.push_back(make_quad(16'h0400, 1'b0, (i % 2) != 0 ? 16'h00FF : 16'hF00F));
        wait_idle(2000);
        core_release_hold = 1'b0;
        for (int round = 0; round < 6; round++) begin
          core_release_hold = 1'b1;
          for (int i = 0; i < 2 * DEPTH; i++)
            send_queue.push_back(make_quad(16'h0401, 1'b0, 16'h0F0F));
          wait_idle(2000);
          core_release_hold = 1'b0;
        end
      end

      "burst": begin
        cfg_age_limit = 8'd32;
        core_latency = 24;
        rate_start = cycle + 200;
        rate_stop = cycle + 100000;
        add_sparse_burst(2400);
        while (quads_sent < 2200)
          @(negedge clk);
        rate_stop = cycle;
        wait_idle(4000);
        $display("FIGURE burst_quad_rate %0.3f", real'(window_out) / real'(rate_stop - rate_start));
        $display("burst window %0d cycles, %0d quads out", rate_stop - rate_start, window_out);
      end

      "issue_rules": begin
        issue_scenarios();
      end

      "ids": begin
        cfg_age_limit = 8'd4;
        core_hold = 1'b1;
        add_random(40, 30);
        wait_cycles(300);
        if (core_buffer.size() != CORE_CREDITS)
          fail($sformatf("core holds %0d descriptors, expected all %0d credits spent",
                         core_buffer.size(), CORE_CREDITS));
        core_hold = 1'b0;
        return_out_of_order = 1'b1;
        core_latency = 40;
        core_latency_spread = 60;
        add_random(600, 20);
        wait_idle(8000);
        core_latency = 2;
        core_latency_spread = 0;
        add_random(300, 10);
        wait_idle(4000);
      end

      "faulty_core": begin
        cfg_age_limit = 8'd8;
        core_latency = 20;
        core_latency_spread = 10;
        add_random(200, 20);
        wait_cycles(150);
        inject_unknown = 1'b1;
        wait_cycles(200);
        inject_lone = 1'b1;
        wait_cycles(200);
        inject_interleave = 1'b1;
        wait_idle(4000);
        inject_credit = 1'b1;
        wait_cycles(60);
        if (inject_credit)
          fail("extra credit was never injected");
        inject_unknown = 1'b1;
        wait_cycles(40);
        core_hold = 1'b1;
        add_random(60, 0);
        wait_cycles(300);
        if (core_buffer.size() != CORE_CREDITS)
          fail($sformatf("core holds %0d descriptors after the extra credit", core_buffer.size()));
        core_hold = 1'b0;
        inject_lone = 1'b1;
        add_random(200, 20);
        wait_idle(4000);
      end

      "reset": begin
        for (int round = 0; round < 6; round++) begin
          cfg_age_limit = 8'($urandom_range(12));
          core_latency = $urandom_range(30, 4);
          return_out_of_order = 1'b1;
          add_random(400, 20);
          wait_cycles($urandom_range(400, 20));
          apply_reset(round % 2 == 0 ? 6 : $urandom_range(30, 6), 1'b1);
          core_hold = 1'b1;
          merge_drain_percent = 0;
          add_random(80, 0);
          wait_cycles(200);
          if (core_buffer.size() != CORE_CREDITS)
            fail($sformatf("after reset the core holds %0d descriptors, expected %0d",
                           core_buffer.size(), CORE_CREDITS));
          core_hold = 1'b0;
          wait_cycles(100);
          if (merge_count != MERGE_DEPTH)
            fail($sformatf("after reset the merge holds %0d quads, expected %0d", merge_count,
                           MERGE_DEPTH));
          merge_drain_percent = 100;
          wait_idle(3000);
        end
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(10);
    check_counts();
    $display("FIGURE writeback_cycles %0d", worst_writeback);
    $display("quads in %0d, out %0d, descriptors %0d, warps measured %0d, shortest issue gap %0d",
             quads_sent, quads_out, descriptors, measured_warps, issue_gap_min);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
