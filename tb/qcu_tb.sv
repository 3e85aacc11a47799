module qcu_tb;
  import qcu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = qcu_pkg::WINDOW_DEPTH;
  localparam int CORES = 4;
  localparam int CORE_CREDITS = 4;
  localparam logic [31:0] ID_VALUE = 32'h5143_5501;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_QUADS_IN = 12'h00C;
  localparam logic [11:0] ADDR_QUADS_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_QUADS_OUT = 12'h014;
  localparam logic [11:0] ADDR_WARPS = 12'h018;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rast_valid = 1'b0;
  logic rast_ready;
  logic rast_kind = 1'b0;
  logic [63:0] rast_data = '0;
  logic blend_valid;
  logic blend_ready = 1'b0;
  logic [279:0] blend_data;
  logic disp_valid[CORES];
  logic [431:0] disp_data[CORES];
  logic disp_credit[CORES];
  logic ret_valid[CORES];
  logic ret_ready[CORES];
  logic [5:0] ret_warp[CORES];
  logic ret_beat[CORES];
  logic [511:0] ret_data[CORES];
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic [48:0] scan_out;

  initial
    for (int n = 0; n < CORES; n++) begin
      disp_credit[n] = 1'b0;
      ret_valid[n] = 1'b0;
      ret_warp[n] = '0;
      ret_beat[n] = 1'b0;
      ret_data[n] = '0;
    end

  qcu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_kind   (rast_kind),
    .rast_data   (rast_data),
    .blend_valid (blend_valid),
    .blend_ready (blend_ready),
    .blend_data  (blend_data),
    .disp0_valid (disp_valid[0]),
    .disp0_data  (disp_data[0]),
    .disp0_credit(disp_credit[0]),
    .disp1_valid (disp_valid[1]),
    .disp1_data  (disp_data[1]),
    .disp1_credit(disp_credit[1]),
    .disp2_valid (disp_valid[2]),
    .disp2_data  (disp_data[2]),
    .disp2_credit(disp_credit[2]),
    .disp3_valid (disp_valid[3]),
    .disp3_data  (disp_data[3]),
    .disp3_credit(disp_credit[3]),
    .ret0_valid  (ret_valid[0]),
    .ret0_ready  (ret_ready[0]),
    .ret0_warp   (ret_warp[0]),
    .ret0_beat   (ret_beat[0]),
    .ret0_data   (ret_data[0]),
    .ret1_valid  (ret_valid[1]),
    .ret1_ready  (ret_ready[1]),
    .ret1_warp   (ret_warp[1]),
    .ret1_beat   (ret_beat[1]),
    .ret1_data   (ret_data[1]),
    .ret2_valid  (ret_valid[2]),
    .ret2_ready  (ret_ready[2]),
    .ret2_warp   (ret_warp[2]),
    .ret2_beat   (ret_beat[2]),
    .ret2_data   (ret_data[2]),
    .ret3_valid  (ret_valid[3]),
    .ret3_ready  (ret_ready[3]),
    .ret3_warp   (ret_warp[3]),
    .ret3_beat   (ret_beat[3]),
    .ret3_data   (ret_data[3]),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (49'd0),
    .scan_out    (scan_out)
  );

  // clocks and run options

  real period_ns = 1.0;
  real apb_period_ns = 10.0;
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint apb_cycle = 0;
  longint watchdog_cycles = 30000;
  int errors = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the APB clock starts at an offset so that its edges drift across the core clock's
  initial begin
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    #(0.37 * period_ns);
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // rasterizer stream and expectations

  typedef struct {
    logic kind;
    logic [63:0] data;
  } word_t;
  word_t stream[$];
  bit rast_enable = 1'b1;
  int rast_gap_percent = 0;
  logic [15:0] table_shader[256];
  logic table_derivative[256];
  quad_t expected_slice[CORES][$];
  quad_t expected_blend[$];
  longint quads_accepted = 0;
  longint quads_dropped = 0;
  longint records_accepted = 0;
  longint quads_out = 0;
  longint warps_issued = 0;
  logic [31:0] age_limit = 32'd32;

  // core models

  logic [431:0] core_buffer[CORES][$];
  typedef struct {
    logic [5:0] warp;
    logic [1023:0] data;
    longint ready;
  } job_t;
  job_t core_jobs[CORES][$];
  typedef struct {
    logic [5:0] warp;
    logic beat;
    logic [511:0] data;
    bit last;
  } beat_t;
  beat_t beat_queue[CORES][$];
  bit in_flight[CORES][64];
  longint free_since[CORES][64];
  int highest_warp[CORES];
  quad_t warp_quads[CORES][64][$];
  longint last_issue[CORES];
  int core_latency = 24;
  int core_latency_spread = 0;
  int core_take_percent = 100;
  bit core_hold[CORES];

  initial
    for (int n = 0; n < CORES; n++) begin
      highest_warp[n] = 0;
      core_hold[n] = 1'b0;
      for (int w = 0; w < 64; w++)
        free_since[n][w] = -100;
    end
  bit return_out_of_order = 1'b0;
  int return_gap_percent = 0;
  bit inject_unknown[CORES];
  bit inject_lone[CORES];
  bit inject_repeat[CORES];
  bit inject_credit[CORES];
  logic [3:0] expected_bad_return = '0;
  logic [3:0] expected_credit_error = '0;

  // blender

  int blend_stall_percent = 0;
  int blend_burst_stall = 0;
  bit blend_was_stalled = 1'b0;
  logic [279:0] blend_held;

  // reset tracking, in sampled edges of each clock

  longint core_assert = -1000;
  longint core_release = -1000;
  bit core_pin_low = 1'b1;
  bit models_in_reset = 1'b1;
  bit junk_enable = 1'b0;
  longint apb_assert = -1000;
  longint apb_release = -1000;
  bit apb_pin_low = 1'b1;
  int quiet_first = 6;
  int quiet_last = 5;
  bit bypass_check = 1'b0;

  // rate window

  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_quads_in = 0;
  longint window_records = 0;
  longint window_quads_out = 0;

  function automatic bit core_ports_quiet(longint sample);
    return core_assert >= 0 && sample >= core_assert + quiet_first
           && (core_release < core_assert || sample <= core_release + quiet_last);
  endfunction

  function automatic bit apb_quiet(longint sample);
    return apb_assert >= 0 && sample >= apb_assert + 4
           && (apb_release < apb_assert || sample <= apb_release + 3);
  endfunction

  function automatic int quadrant(quad_t quad);
    return int'(quad.qx[3]) + 2 * int'(quad.qy[3]);
  endfunction

  // rasterizer acceptance

  task automatic accept_word(logic kind, logic [63:0] data);
    quad_t quad;
    if (kind) begin
      table_shader[data[7:0]] = data[23:8];
      table_derivative[data[7:0]] = data[24];
      records_accepted++;
      if (window_open)
        window_records++;
      return;
    end
    quads_accepted++;
    if (window_open)
      window_quads_in++;
    quad.coverage = data[15:0];
    quad.qx = data[19:16];
    quad.qy = data[23:20];
    quad.prim = data[31:24];
    quad.sample_rate = data[56];
    quad.shader = table_shader[quad.prim];
    quad.derivative = table_derivative[quad.prim];
    quad.slot = '0;
    quad.sent = cycle;
    if (quad.coverage == 0) begin
      quads_dropped++;
      return;
    end
    expected_slice[quadrant(quad)].push_back(quad);
    expected_blend.push_back(quad);
  endtask

  // descriptor checks at core n

  task automatic check_descriptor(int n, logic [431:0] word);
    int lanes;
    int count;
    int used;
    logic [5:0] warp;
    logic [431:0] wanted;
    quad_t next;
    bit blocked;

    warp = word[5:0];
    lanes = int'(word[10:6]);
    count = int'(word[14:11]);
    warps_issued++;

    if (core_buffer[n].size() >= CORE_CREDITS)
      fail($sformatf("core %0d: descriptor with %0d already held", n, core_buffer[n].size()));
    if (cycle - last_issue[n] < 4)
      fail($sformatf("core %0d: issue %0d cycles after the previous one", n, cycle - last_issue[n]));
    last_issue[n] = cycle;
    if (lanes < 1 || lanes > 16 || count < 1 || count > DEPTH)
      fail($sformatf("core %0d: lane_count %0d quad_count %0d", n, lanes, count));
    if (in_flight[n][warp])
      fail($sformatf("core %0d: warp id %0d issued while in flight", n, warp));
    for (int w = 0; w < int'(warp); w++)
      if (!in_flight[n][w] && free_since[n][w] <= cycle - 8) begin
        fail($sformatf("core %0d: warp id %0d taken while id %0d has long been free", n, warp, w));
        break;
      end
    if (int'(warp) > highest_warp[n])
      highest_warp[n] = int'(warp);
    if (count > expected_slice[n].size()) begin
      fail($sformatf("core %0d: descriptor of %0d quads with %0d expected", n, count,
                     expected_slice[n].size()));
      return;
    end

    wanted = expected_descriptor(expected_slice[n], 0, count, warp);
    if (word !== wanted)
      fail($sformatf("core %0d: descriptor differs: got %h expected %h", n, word, wanted));
    for (int q = 1; q < count; q++)
      if (expected_slice[n][q].shader != expected_slice[n][0].shader)
        fail($sformatf("core %0d: descriptor mixes programs", n));

    // a warp that is not full must have met the age limit unless the next quad closed it
    used = 0;
    for (int q = 0; q < count; q++)
      used += request_count(expected_slice[n][q]);
    blocked = 1'b0;
    if (expected_slice[n].size() > count) begin
      next = expected_slice[n][count];
      blocked = next.sent < cycle && (next.shader != expected_slice[n][0].shader
                                      || used + request_count(next) > 16);
    end
    if (used < 16 && count < DEPTH && !blocked && cycle - expected_slice[n][0].sent < age_limit)
      fail($sformatf("core %0d: warp of %0d quads issued %0d cycles after its first quad, age limit %0d",
                     n, count, cycle - expected_slice[n][0].sent, age_limit));

    warp_quads[n][warp] = {};
    for (int q = 0; q < count; q++)
      warp_quads[n][warp].push_back(expected_slice[n].pop_front());
    in_flight[n][warp] = 1'b1;
    core_buffer[n].push_back(word);
  endtask

  // The top's functional constraints give the paths from test_mode five clk
  // cycles. Its reset bypass is safe under that bound only if rst_n holds
  // still around a change of test_mode: for three edges before it, so that
  // both inputs of the bypass agree, and until the fifth edge after the edge
  // that launched it, by which the path has settled.
  int test_mode_edges = 99;
  int rst_n_edges = 0;
  logic test_mode_seen = 1'b0;
  logic rst_n_seen = 1'b0;

  always @(posedge clk) begin
    if (test_mode !== test_mode_seen) begin
      if (rst_n_edges < 3)
        fail($sformatf("test_mode changed %0d clk edges after rst_n, under the three that the bypass needs",
                       rst_n_edges));
      test_mode_edges = 0;
    end else if (test_mode_edges < 99) begin
      test_mode_edges++;
    end
    if (rst_n !== rst_n_seen) begin
      if (test_mode_edges < 5)
        fail($sformatf("rst_n changed %0d clk edges after test_mode, inside the five cycles of its paths",
                       test_mode_edges + 1));
      rst_n_edges = 0;
    end else if (rst_n_edges < 99) begin
      rst_n_edges++;
    end
    test_mode_seen = test_mode;
    rst_n_seen = rst_n;
  end

  // sampled edge of the core clock

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end

    if (core_ports_quiet(cycle)) begin
      if (rast_ready)
        fail("rast_ready high in reset");
      if (blend_valid)
        fail("blend_valid high in reset");
      for (int n = 0; n < CORES; n++) begin
        if (disp_valid[n])
          fail($sformatf("disp%0d_valid high in reset", n));
        if (ret_ready[n])
          fail($sformatf("ret%0d_ready high in reset", n));
      end
    end

    // in test mode the reset skips the synchronizer, so the ports change two edges early
    if (bypass_check && (cycle == core_assert + 3 || cycle == core_release + 4) && !rast_ready)
      fail($sformatf("rast_ready low at sample %0d after the pin changed in test mode",
                     cycle == core_assert + 3 ? 3 : 4));

    if (!models_in_reset) begin
      if (window_open)
        window_cycles++;

      // rasterizer
      if (rast_valid && rast_ready)
        accept_word(rast_kind, rast_data);

      // blender
      if (blend_was_stalled && (!blend_valid || blend_data !== blend_held))
        fail("blend_valid or blend_data changed while stalled");
      blend_was_stalled = blend_valid && !blend_ready;
      blend_held = blend_data;
      if (blend_valid && blend_ready) begin
        quads_out++;
        if (window_open)
          window_quads_out++;
        if (expected_blend.size() == 0) begin
          fail($sformatf("unexpected blender quad %h", blend_data));
        end else begin
          quad_t quad;
          quad = expected_blend.pop_front();
          if (blend_data !== output_quad(quad))
            fail($sformatf("blender quad differs: got %h expected %h (prim %0d qx %0d qy %0d)",
                           blend_data, output_quad(quad), quad.prim, quad.qx, quad.qy));
        end
      end

      // cores
      for (int n = 0; n < CORES; n++) begin
        if (disp_valid[n])
          check_descriptor(n, disp_data[n]);
        if (ret_valid[n] && ret_ready[n]) begin
          beat_t sent;
          sent = beat_queue[n].pop_front();
          if (sent.last) begin
            in_flight[n][sent.warp] = 1'b0;
            free_since[n][sent.warp] = cycle + 1;
          end
        end
      end
    end

    // drive the next cycle
    if (models_in_reset) begin
      rast_valid <= junk_enable;
      rast_kind <= 1'b1;
      rast_data <= 64'h0000_0000_0100_0000;
      blend_ready <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
      for (int n = 0; n < CORES; n++) begin
        disp_credit[n] <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
        ret_valid[n] <= junk_enable ? 1'($urandom_range(1)) : 1'b0;
        ret_warp[n] <= 6'($urandom);
        ret_beat[n] <= 1'($urandom);
        ret_data[n] <= {16{$urandom}};
      end
    end else begin
      drive_rasterizer();
      drive_blender();
      for (int n = 0; n < CORES; n++) begin
        drive_core(n);
        drive_returns(n);
      end
    end
  end

  task automatic drive_rasterizer();
    if (rast_valid && !rast_ready)
      return;
    if (rast_enable && stream.size() != 0 && $urandom_range(99) >= rast_gap_percent) begin
      word_t word;
      word = stream.pop_front();
      rast_valid <= 1'b1;
      rast_kind <= word.kind;
      rast_data <= word.data;
    end else begin
      rast_valid <= 1'b0;
      rast_kind <= 1'($urandom);
      rast_data <= {$urandom, $urandom};
    end
  endtask

  task automatic drive_blender();
    if (blend_burst_stall > 0) begin
      blend_burst_stall--;
      blend_ready <= 1'b0;
    end else if ($urandom_range(99) < blend_stall_percent) begin
      blend_ready <= 1'b0;
      if ($urandom_range(19) == 0)
        blend_burst_stall = $urandom_range(40, 5);
    end else begin
      blend_ready <= 1'b1;
    end
  endtask

  task automatic drive_core(int n);
    disp_credit[n] <= 1'b0;
    if (inject_credit[n] && core_buffer[n].size() == 0 && cycle - last_issue[n] > 20
        && expected_slice[n].size() == 0) begin
      disp_credit[n] <= 1'b1;
      inject_credit[n] = 1'b0;
      expected_credit_error[n] = 1'b1;
    end else if (core_buffer[n].size() != 0 && !core_hold[n] && $urandom_range(99) < core_take_percent) begin
      job_t job;
      logic [431:0] word;
      word = core_buffer[n].pop_front();
      job.warp = word[5:0];
      job.data = core_result(word, {$urandom, $urandom});
      job.ready = cycle + core_latency + $urandom_range(core_latency_spread);
      core_jobs[n].push_back(job);
      disp_credit[n] <= 1'b1;
    end
  endtask

  task automatic drive_returns(int n);
    int index;
    beat_t beat;
    if (beat_queue[n].size() == 0) begin
      index = -1;
      for (int j = 0; j < core_jobs[n].size() && j < (return_out_of_order ? 3 : 1); j++)
        if (index < 0 && core_jobs[n][j].ready <= cycle && (j == 0 || $urandom_range(1)))
          index = j;
      if (inject_unknown[n] && !in_flight[n][63]) begin
        beat.warp = 6'd63;
        beat.beat = 1'b0;
        beat.data = {16{$urandom}};
        beat.last = 1'b0;
        beat_queue[n].push_back(beat);
        inject_unknown[n] = 1'b0;
        expected_bad_return[n] = 1'b1;
      end else if (inject_lone[n] && index >= 0) begin
        beat.warp = core_jobs[n][index].warp;
        beat.beat = 1'b1;
        beat.data = {16{$urandom}};
        beat.last = 1'b0;
        beat_queue[n].push_back(beat);
        inject_lone[n] = 1'b0;
        expected_bad_return[n] = 1'b1;
      end else if (index >= 0 && $urandom_range(99) >= return_gap_percent) begin
        job_t job;
        job = core_jobs[n][index];
        core_jobs[n].delete(index);
        if (inject_repeat[n]) begin
          beat.warp = job.warp;
          beat.beat = 1'b0;
          beat.data = ~job.data[511:0];
          beat.last = 1'b0;
          beat_queue[n].push_back(beat);
          inject_repeat[n] = 1'b0;
          expected_bad_return[n] = 1'b1;
        end
        beat.warp = job.warp;
        beat.beat = 1'b0;
        beat.data = job.data[511:0];
        beat.last = 1'b0;
        beat_queue[n].push_back(beat);
        beat.beat = 1'b1;
        beat.data = job.data[1023:512];
        beat.last = 1'b1;
        beat_queue[n].push_back(beat);
      end
    end
    if (beat_queue[n].size() != 0) begin
      ret_valid[n] <= 1'b1;
      ret_warp[n] <= beat_queue[n][0].warp;
      ret_beat[n] <= beat_queue[n][0].beat;
      ret_data[n] <= beat_queue[n][0].data;
    end else begin
      ret_valid[n] <= 1'b0;
      ret_warp[n] <= 6'($urandom);
      ret_beat[n] <= 1'($urandom);
      ret_data[n] <= {16{$urandom}};
    end
  endtask

  // APB master

  // what each rising edge of apb_pclk sampled, for the master to act on at the falling edge
  bit apb_edge_ready;
  bit apb_edge_error;
  logic [31:0] apb_edge_data;
  bit apb_edge_pin_low;
  longint apb_edge_cycle = 0;

  always @(posedge apb_pclk) begin
    apb_cycle++;
    if (apb_quiet(apb_cycle) && apb_pready)
      fail("apb_pready high in APB reset");
    apb_edge_ready = apb_pready;
    apb_edge_error = apb_pslverr;
    apb_edge_data = apb_prdata;
    apb_edge_pin_low = apb_pin_low;
    apb_edge_cycle = cycle;
  end

  // one process runs every APB access, so that the sequence code stays small

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] value;
  } apb_request_t;
  apb_request_t apb_requests[$];
  int apb_served = 0;
  logic [31:0] apb_read_data;
  bit apb_error;
  int apb_waits;
  bit apb_abandoned;
  bit apb_keep_through_reset = 1'b0;
  longint apb_access_cycle = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] value,
                            output logic [31:0] read_data, output bit error, output int waits);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.value = value;
    ticket = apb_served + apb_requests.size() + 1;
    apb_requests.push_back(request);
    wait (apb_served >= ticket);
    read_data = apb_read_data;
    error = apb_error;
    waits = apb_waits;
  endtask

  initial
    forever begin
      apb_request_t request;
      wait (apb_requests.size() != 0);
      request = apb_requests[0];
      apb_transfer(request.write, request.address, request.value, apb_read_data, apb_error, apb_waits);
      void'(apb_requests.pop_front());
      apb_served++;
    end

  // the master changes its pins at the falling edge of apb_pclk, away from the edge that samples
  // them, and acts at the next falling edge on what the rising edge in between sampled
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(negedge apb_pclk);
    apb_abandoned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(negedge apb_pclk);
      if (waits == 0)
        apb_access_cycle = apb_edge_cycle;
      if (apb_edge_pin_low && !apb_keep_through_reset) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_edge_ready) begin
        read_data = apb_edge_data;
        error = apb_edge_error;
        break;
      end
      waits++;
      if (waits > 60) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read_expect(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(1'b0, address, '0, data, error, waits);
    if (error || data !== wanted)
      fail($sformatf("%s: read %h error %0d, expected %h", what, data, error, wanted));
    if (waits > 6)
      fail($sformatf("%s: %0d wait states", what, waits));
  endtask

  task automatic apb_write_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(1'b1, address, value, data, error, waits);
    if (error)
      fail($sformatf("%s: write error", what));
    if (waits > 6)
      fail($sformatf("%s: %0d wait states", what, waits));
  endtask

  task automatic set_age_limit(int value);
    apb_write_expect(ADDR_CONTROL, 32'(value), "CONTROL write");
    age_limit = 32'(value & 8'hFF);
    apb_read_expect(ADDR_CONTROL, age_limit, "CONTROL read back");
  endtask

  task automatic check_counters(string when);
    apb_read_expect(ADDR_QUADS_IN, 32'(quads_accepted), {when, " QUADS_IN"});
    apb_read_expect(ADDR_QUADS_DROPPED, 32'(quads_dropped), {when, " QUADS_DROPPED"});
    apb_read_expect(ADDR_QUADS_OUT, 32'(quads_out), {when, " QUADS_OUT"});
    apb_read_expect(ADDR_WARPS, 32'(warps_issued), {when, " WARPS"});
    apb_read_expect(ADDR_ERROR, {23'd0, 1'b0, expected_credit_error, expected_bad_return},
                    {when, " ERROR"});
  endtask

  // stimulus

  int workload_size_max = 12;
  int workload_derivative_percent = 50;
  int workload_sample_rate_percent = 10;
  int workload_change_percent = 50;
  int workload_zero_percent = 0;
  int favoured_quadrant = -1;
  int favoured_percent = 0;
  int prim_next = 0;
  logic [15:0] shader_current = 16'h0500;
  int seq_next = 0;

  function automatic logic [15:0] edge_coverage();
    logic [15:0] coverage;
    do begin
      coverage = '0;
      for (int p = 0; p < 4; p++)
        if ($urandom_range(99) < 60)
          coverage[4*p +: 4] = $urandom_range(99) < 70 ? 4'hF : 4'($urandom_range(15, 1));
    end while (coverage == 0);
    return coverage;
  endfunction

  // one primitive: its record, then its quads quadrant by quadrant, row by row in each
  task automatic add_primitive(int width, int height, bit sparse_only);
    int x0;
    int y0;
    logic derivative;
    logic sample_rate;
    logic [7:0] prim;
    word_t word;
    quad_t quad;

    prim = 8'(prim_next);
    prim_next = (prim_next + 1) % 256;
    if ($urandom_range(99) < workload_change_percent)
      shader_current = 16'h0500 + 16'($urandom_range(7));
    derivative = 1'($urandom_range(99) < workload_derivative_percent);
    sample_rate = 1'($urandom_range(99) < workload_sample_rate_percent);
    word.kind = 1'b1;
    word.data = record_word(prim, shader_current, derivative, 39'({$urandom, $urandom}));
    stream.push_back(word);

    if (favoured_quadrant >= 0 && $urandom_range(99) < favoured_percent) begin
      width = width > 8 ? 8 : width;
      height = height > 8 ? 8 : height;
      x0 = 8 * (favoured_quadrant % 2) + $urandom_range(8 - width);
      y0 = 8 * (favoured_quadrant / 2) + $urandom_range(8 - height);
    end else begin
      x0 = $urandom_range(16 - width);
      y0 = $urandom_range(16 - height);
    end
    for (int q = 0; q < 4; q++)
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++) begin
          if (x / 8 + 2 * (y / 8) != q)
            continue;
          quad.qx = burst_mode ? 4'(x % 8) : 4'(x);
          quad.qy = burst_mode ? 4'(y % 8) : 4'(y);
          quad.prim = prim;
          quad.sample_rate = sample_rate;
          if (sparse_only)
            quad.coverage = (16'h00FF << (4 * $urandom_range(2)));
          else if (x == x0 || y == y0 || x == x0 + width - 1 || y == y0 + height - 1)
            quad.coverage = edge_coverage();
          else
            quad.coverage = 16'hFFFF;
          if ($urandom_range(99) < workload_zero_percent)
            quad.coverage = '0;
          word.kind = 1'b0;
          word.data = header_word(quad, 8'($urandom), 16'(seq_next));
          word.data[63:57] = 7'($urandom);
          seq_next++;
          stream.push_back(word);
        end
  endtask

  // primitives are generated by one process, one a cycle, well ahead of the rasterizer

  int primitives_pending = 0;
  bit burst_mode = 1'b0;

  task automatic add_workload(int primitives);
    primitives_pending += primitives;
  endtask

  always @(negedge clk)
    if (primitives_pending > 0) begin
      if (burst_mode)
        add_primitive($urandom_range(8, 2), $urandom_range(6, 1), 1'b1);
      else
        add_primitive($urandom_range(workload_size_max, 1), $urandom_range(workload_size_max, 1), 1'b0);
      primitives_pending--;
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit idle();
    bit quiet;
    quiet = stream.size() == 0 && primitives_pending == 0 && !rast_valid
            && expected_blend.size() == 0;
    for (int n = 0; n < CORES; n++)
      quiet &= core_buffer[n].size() == 0 && core_jobs[n].size() == 0
               && beat_queue[n].size() == 0 && expected_slice[n].size() == 0;
    return quiet;
  endfunction

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 12; i++) begin
      @(negedge clk);
      quiet = idle() ? quiet + 1 : 0;
    end
    if (quiet < 12)
      fail($sformatf("not idle after %0d cycles: %0d words to send, %0d quads to blend",
                     limit, stream.size(), expected_blend.size()));
  endtask

  // resets; the bench's own rasterizer, blender and cores are reset with rst_n

  task automatic clear_models();
    stream = {};
    primitives_pending = 0;
    expected_blend = {};
    quads_accepted = 0;
    quads_dropped = 0;
    records_accepted = 0;
    quads_out = 0;
    warps_issued = 0;
    expected_bad_return = '0;
    expected_credit_error = '0;
    blend_was_stalled = 1'b0;
    blend_burst_stall = 0;
    age_limit = 32'd32;
    for (int n = 0; n < CORES; n++) begin
      expected_slice[n] = {};
      core_buffer[n] = {};
      core_jobs[n] = {};
      beat_queue[n] = {};
      last_issue[n] = -100;
      inject_unknown[n] = 1'b0;
      inject_lone[n] = 1'b0;
      inject_repeat[n] = 1'b0;
      inject_credit[n] = 1'b0;
      core_hold[n] = 1'b0;
      for (int w = 0; w < 64; w++) begin
        in_flight[n][w] = 1'b0;
        free_since[n][w] = -100;
      end
    end
  endtask

  // pin changes fall between clock edges, never on one
  function automatic real pin_offset();
    return period_ns * (0.1 * $urandom_range(9) + 0.05);
  endfunction

  task automatic core_reset_assert(real offset_ns);
    @(negedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    core_pin_low = 1'b1;
    core_assert = cycle;
    models_in_reset = 1'b1;
    junk_enable = 1'b0;
    clear_models();
  endtask

  task automatic core_reset_release(real offset_ns);
    @(negedge clk);
    junk_enable = 1'b0;
    @(negedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    core_pin_low = 1'b0;
    core_release = cycle;
    @(negedge clk);
    // after a reset of minimum length the ports still show their old values at the first edge
    // after release, so the models wait until the ports are known to be quiet
    while (cycle < core_assert + 6)
      @(negedge clk);
    models_in_reset = 1'b0;
  endtask

  // junk is offered only well inside the reset, and stops a cycle previous release
  task automatic core_reset(int length, bit junk);
    real offset;
    offset = pin_offset();
    core_reset_assert(offset);
    if (junk && length > 8) begin
      wait_cycles(6);
      junk_enable = 1'b1;
      wait_cycles(length - 8);
    end else begin
      wait_cycles(length - 2);
    end
    core_reset_release(offset);
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_pin_low = 1'b1;
    apb_assert = apb_cycle;
  endtask

  task automatic apb_reset_release();
    apb_presetn = 1'b1;
    apb_pin_low = 1'b0;
    apb_release = apb_cycle;
  endtask

  task automatic apb_reset(int length);
    real offset;
    offset = apb_period_ns * (0.05 * $urandom_range(8) + 0.02);
    @(negedge apb_pclk);
    #(offset);
    apb_reset_assert();
    repeat (length) @(negedge apb_pclk);
    #(offset);
    apb_reset_release();
  endtask

  task automatic expect_after_core_reset(string when);
    apb_read_expect(ADDR_CONTROL, 32'h20, {when, " CONTROL"});
    check_counters(when);
  endtask

  task automatic core_access_in_reset();
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(1'b0, ADDR_CONTROL, '0, data, error, waits);
    if (!error || data !== '0 || waits > 6)
      fail($sformatf("CONTROL read in core reset: data %h error %0d waits %0d", data, error, waits));
    // the read may still find the reset on its way through the synchronizer, the write cannot
    apb_access(1'b1, ADDR_CONTROL, 32'h77, data, error, waits);
    if (!error || waits != 1)
      fail($sformatf("CONTROL write in core reset: error %0d waits %0d", error, waits));
    apb_read_expect(ADDR_ID, ID_VALUE, "ID in core reset");
  endtask

  // a master whose access phase runs through an APB reset is served once the reset ends
  task automatic access_through_apb_reset(int length, logic [31:0] wanted);
    logic [31:0] data;
    bit error;
    int waits;
    apb_keep_through_reset = 1'b1;
    fork
      apb_access(1'b0, ADDR_CONTROL, '0, data, error, waits);
      begin
        @(negedge apb_pclk);
        apb_reset_assert();
        repeat (length) @(negedge apb_pclk);
        apb_reset_release();
      end
    join
    apb_keep_through_reset = 1'b0;
    $display("access through an APB reset of %0d cycles: %0d wait states", length, waits);
    if (error || data !== wanted)
      fail($sformatf("access through an APB reset of %0d cycles: data %h error %0d", length, data,
                     error));
  endtask

  // one access crossing to the core domain, with a reset starting part way through it

  task automatic crossing_round(bit core_side, int offset, bit write);
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    bit write_error;
    bit request_in_reset;
    int waits;
    previous = age_limit;
    $display("crossing round: %s reset at offset %0d, %s, cycle %0d", core_side ? "core" : "APB",
             offset, write ? "write" : "read", cycle);
    fork
      apb_access(write, ADDR_CONTROL, 32'h0000_0041 + 32'(offset % 7), data, error, waits);
      begin
        if (core_side) begin
          wait_cycles(offset);
          core_reset(6, 1'b0);
        end else begin
          repeat (offset) @(negedge apb_pclk);
          apb_reset(3);
        end
      end
    join
    write_error = write && error && !apb_abandoned;
    // the request is raised at the first edge of the access phase and takes two clk edges to cross,
    // so one raised by the 2nd clk edge after the pin rises is seen before the core leaves reset
    request_in_reset = apb_access_cycle <= core_release + 2;

    if (apb_abandoned) begin
    end else if (!write && !error && data !== previous && data !== 32'h20) begin
      fail($sformatf("read across a reset at offset %0d returned %h", offset, data));
    end else if (error && data !== '0) begin
      fail($sformatf("failed access at offset %0d returned data %h", offset, data));
    end

    // right after a core reset the APB side may still see the core in reset and fail the access
    apb_access(1'b0, ADDR_CONTROL, '0, data, error, waits);
    if (core_side) begin
      if (error && data !== '0)
        fail($sformatf("failed access after a core reset returned data %h", data));
      repeat (6) @(posedge apb_pclk);
      apb_access(1'b0, ADDR_CONTROL, '0, data, error, waits);
    end
    if (error)
      fail($sformatf("access after a reset at offset %0d failed", offset));
    if (core_side && write && !write_error && data !== 32'h20 && data !== 32'h41 + 32'(offset % 7))
      fail($sformatf("CONTROL %h after a write across a core reset", data));
    // a failed write whose request was seen before the core domain left reset either never reached
    // it or was undone by the reset; one raised later may have taken effect
    if (core_side && write_error && request_in_reset && data !== 32'h20)
      fail($sformatf("CONTROL %h after a write that failed across a core reset", data));
    if (!core_side && data !== previous && data !== 32'h41 + 32'(offset % 7))
      fail($sformatf("CONTROL %h after an APB reset, expected %h or the new value", data, previous));
    age_limit = data;
    if (core_side)
      check_counters("after a crossing reset");
  endtask

  // the rasterizer held back for a stretch of cycles, so every queue toward the held slice is full
  task automatic wait_backed_up(int span, string what);
    int stalled;
    stalled = 0;
    for (int i = 0; i < 4000 && stalled < span; i++) begin
      @(negedge clk);
      stalled = rast_valid && !rast_ready ? stalled + 1 : 0;
    end
    if (stalled < span)
      fail($sformatf("%s: the rasterizer was never held back for %0d cycles", what, span));
  endtask

  // test mode takes rst_n straight to the reset registers, so the ports go quiet and come
  // back two edges earlier than through the synchronizer
  task automatic test_mode_reset();
    real offset;
    wait_idle(8000);
    if (!rast_ready)
      fail("rast_ready low in an idle unit");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    quiet_first = 4;
    quiet_last = 3;
    bypass_check = 1'b1;
    offset = pin_offset();
    core_reset_assert(offset);
    wait_cycles(8);
    core_reset_release(offset);
    wait_cycles(8);
    bypass_check = 1'b0;
    quiet_first = 6;
    quiet_last = 5;
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset(6, 1'b0);
    repeat (6) @(posedge apb_pclk);
  endtask

  // sustained workload: rates over the middle of the run

  task automatic run_workload(int primitives, int skip, int measure);
    add_workload(primitives);
    wait_cycles(skip);
    window_open = 1'b1;
    wait_cycles(measure);
    window_open = 1'b0;
    if (stream.size() == 0)
      fail("workload ran out of words inside the window");
    wait_idle(8000);
  endtask

  // runs

  initial begin
    logic [31:0] data;
    bit error;
    int waits;

    $display("window depth %0d, test %s, seed %0d", DEPTH, test, seed);
    for (int n = 0; n < CORES; n++)
      last_issue[n] = -100;
    for (int p = 0; p < 256; p++) begin
      table_shader[p] = '0;
      table_derivative[p] = 1'b0;
    end
    apb_assert = 0;
    core_assert = 0;
    wait_cycles(8);
    fork
      core_reset_release(0.0);
      begin
        @(negedge apb_pclk);
        apb_reset_release();
      end
    join
    repeat (4) @(posedge apb_pclk);

    case (test)
      "workload": begin
        run_workload(110, 400, 3000);
        $display("FIGURE quad_in_rate %0.4f", real'(window_quads_in) / real'(window_cycles - window_records));
        $display("FIGURE quad_out_rate %0.4f", real'(window_quads_out) / real'(window_cycles - window_records));
        $display("FIGURE quad_out_raw_rate %0.4f", real'(window_quads_out) / real'(window_cycles));
        $display("window %0d cycles, %0d records, %0d quads in, %0d quads out", window_cycles,
                 window_records, window_quads_in, window_quads_out);
        check_counters("after the workload");
      end

      "stalls": begin
        rast_gap_percent = 10;
        blend_stall_percent = 30;
        core_latency = 10;
        core_latency_spread = 40;
        core_take_percent = 60;
        return_out_of_order = 1'b1;
        return_gap_percent = 30;
        set_age_limit(8);
        add_workload(40);
        wait_idle(12000);
        blend_stall_percent = 70;
        add_workload(15);
        wait_idle(8000);
        check_counters("after stalls");
      end

      "burst": begin
        workload_change_percent = 100;
        workload_derivative_percent = 0;
        burst_mode = 1'b1;
        add_workload(200);
        wait_cycles(200);
        window_open = 1'b1;
        wait_cycles(1500);
        window_open = 1'b0;
        wait_idle(8000);
        $display("FIGURE burst_quad_rate %0.4f", real'(window_quads_in) / real'(window_cycles - window_records));
        check_counters("after the burst");
      end

      "zero_coverage": begin
        workload_zero_percent = 20;
        workload_size_max = 6;
        set_age_limit(3);
        add_workload(60);
        wait_idle(8000);
        workload_derivative_percent = 100;
        add_workload(30);
        wait_idle(8000);
        if (quads_dropped == 0)
          fail("no quad was dropped");
        check_counters("after zero coverage");
      end

      "faulty_core": begin
        core_latency = 16;
        core_latency_spread = 16;
        set_age_limit(6);
        workload_size_max = 8;
        add_workload(40);
        wait_cycles(300);
        inject_unknown[0] = 1'b1;
        inject_lone[1] = 1'b1;
        inject_repeat[2] = 1'b1;
        inject_repeat[3] = 1'b1;
        wait_cycles(300);
        inject_lone[3] = 1'b1;
        wait_idle(8000);
        inject_credit[1] = 1'b1;
        inject_credit[2] = 1'b1;
        wait_cycles(100);
        check_counters("after faults");
        apb_write_expect(ADDR_ERROR, 32'h0000_0012, "ERROR clear");
        expected_bad_return[1] = 1'b0;
        expected_credit_error[0] = 1'b0;
        apb_read_expect(ADDR_ERROR, {23'd0, 1'b0, expected_credit_error, expected_bad_return},
                        "ERROR after a partial clear");
        core_take_percent = 30;
        add_workload(30);
        wait_idle(8000);
        apb_write_expect(ADDR_ERROR, 32'hFFFF_FFFF, "ERROR clear");
        expected_bad_return = '0;
        expected_credit_error = '0;
        check_counters("after clearing");

        // new faults while the last access is still the clear
        apb_write_expect(ADDR_ERROR, 32'hFFFF_FFFF, "ERROR clear");
        inject_unknown[2] = 1'b1;
        inject_credit[0] = 1'b1;
        wait_cycles(100);
        if (inject_unknown[2] || inject_credit[0])
          fail("faults after the clear were never injected");
        check_counters("after faults that follow a clear");
      end

      "core_reset": begin
        for (int round = 0; round < 3; round++) begin
          set_age_limit(5 + round);
          add_workload(60);
          wait_cycles($urandom_range(900, 100));
          core_reset_assert(pin_offset());
          wait_cycles(6);
          junk_enable = 1'b1;
          if (round == 0)
            core_access_in_reset();
          else
            wait_cycles($urandom_range(60, 4));
          core_reset_release(pin_offset());
          add_workload(10);
          wait_idle(8000);
          expect_after_core_reset($sformatf("after core reset %0d", round));
        end
      end

      "apb_reset": begin
        set_age_limit(9);
        add_workload(60);
        for (int round = 0; round < 4; round++) begin
          wait_cycles($urandom_range(300, 20));
          fork
            begin
              apb_access(1'b0, round % 2 == 0 ? ADDR_QUADS_IN : ADDR_ID, '0, data, error, waits);
            end
            begin
              repeat ($urandom_range(3)) @(negedge apb_pclk);
              apb_reset($urandom_range(6, 3));
            end
          join
          $display("APB reset round %0d released at cycle %0d", round, cycle);
          apb_read_expect(ADDR_CONTROL, 32'd9, "first access after the APB reset");
        end
        for (int round = 0; round < 3; round++) begin
          wait_cycles($urandom_range(200, 20));
          access_through_apb_reset(3 + 2 * round, 32'd9);
        end
        wait_idle(8000);
        check_counters("after APB resets");
      end

      "min_resets": begin
        test_mode_reset();
        apb_read_expect(ADDR_CONTROL, 32'h20, "CONTROL after a reset in test mode");
        add_workload(10);
        wait_idle(8000);
        check_counters("after a reset in test mode");
        for (int round = 0; round < 6; round++) begin
          set_age_limit($urandom_range(20));
          add_workload(30);
          wait_cycles($urandom_range(600, 1));
          $display("minimum reset round %0d at cycle %0d", round, cycle);
          case (round % 3)
            0: core_reset(6, 1'b0);
            1: apb_reset(3);
            default: fork
              core_reset(6, 1'b0);
              apb_reset(3);
            join
          endcase
          repeat (6) @(posedge apb_pclk);
          if (round % 3 == 1) begin
            apb_read_expect(ADDR_CONTROL, age_limit, "CONTROL after a minimum APB reset");
            wait_idle(8000);
            check_counters("after a minimum APB reset");
          end else begin
            apb_read_expect(ADDR_CONTROL, 32'h20, "CONTROL after a minimum reset");
            add_workload(8);
            wait_idle(8000);
            check_counters("after a minimum reset");
          end
        end
      end

      "backlog": begin
        set_age_limit(8);
        favoured_percent = 85;
        for (int n = 0; n < CORES; n++) begin
          favoured_quadrant = n;
          add_workload(30);
          wait_cycles(150);
          core_hold[n] = 1'b1;
          wait_backed_up(40, $sformatf("core %0d held", n));
          wait_cycles($urandom_range(300, 100));
          $display("core %0d released at cycle %0d", n, cycle);
          core_hold[n] = 1'b0;
          wait_idle(8000);
        end
        check_counters("after held cores");

        // quads left in the hub's queues by a reset must never come out
        for (int n = 0; n < CORES; n++) begin
          set_age_limit(8);
          favoured_quadrant = n;
          add_workload(30);
          wait_cycles(150);
          core_hold[n] = 1'b1;
          wait_backed_up(40, $sformatf("core %0d held before a reset", n));
          $display("core reset with core %0d held at cycle %0d", n, cycle);
          core_reset(6 + 3 * n, 1'b0);
          repeat (6) @(posedge apb_pclk);
          favoured_quadrant = -1;
          add_workload(12);
          wait_idle(8000);
          expect_after_core_reset($sformatf("after a reset with core %0d held", n));
        end

        // long core latency on one quadrant, so that its slice keeps many warp ids in flight
        core_latency = 160;
        set_age_limit(2);
        favoured_quadrant = 2;
        favoured_percent = 100;
        add_workload(40);
        wait_idle(12000);
        $display("highest warp id on core 2: %0d", highest_warp[2]);
        if (highest_warp[2] < 16)
          fail($sformatf("core 2 saw warp ids up to %0d only", highest_warp[2]));
        favoured_quadrant = -1;
        core_latency = 24;
        check_counters("after long latency");
      end

      "apb_crossing": begin
        watchdog_cycles = 60000;
        set_age_limit(12);
        for (int offset = 0; offset < 70; offset += 2)
          crossing_round(1'b1, offset, offset % 4 == 0);
        set_age_limit(13);
        for (int offset = 0; offset < 9; offset++)
          crossing_round(1'b0, offset, offset % 2 == 0);
      end

      "registers": begin
        apb_read_expect(ADDR_ID, ID_VALUE, "ID");
        apb_read_expect(ADDR_CONTROL, 32'h20, "CONTROL reset value");
        check_counters("after reset");
        apb_write_expect(ADDR_CONTROL, 32'hFFFF_FF00, "CONTROL upper bits");
        age_limit = 0;
        apb_read_expect(ADDR_CONTROL, 32'h0, "CONTROL upper bits read zero");
        apb_write_expect(ADDR_ID, 32'h0, "ID write");
        apb_read_expect(ADDR_ID, ID_VALUE, "ID after a write");
        apb_write_expect(ADDR_QUADS_IN, 32'h1234, "QUADS_IN write");
        apb_read_expect(ADDR_QUADS_IN, 32'h0, "QUADS_IN after a write");
        apb_read_expect(ADDR_CONTROL | 12'h3, 32'h0, "CONTROL with low address bits");
        foreach (bad_addresses[i]) begin
          apb_access(bad_addresses[i][12], bad_addresses[i][11:0], 32'hFFFF_FFFF, data, error, waits);
          if (!error || data !== '0 || waits != 1)
            fail($sformatf("address %h: error %0d data %h waits %0d", bad_addresses[i][11:0],
                           error, data, waits));
        end
        foreach (age_values[i]) begin
          set_age_limit(age_values[i]);
          workload_size_max = 4;
          add_workload(25);
          wait_idle(8000);
        end
        check_counters("after age limits");
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(10);
    $display("quads in %0d, dropped %0d, out %0d, warps %0d, records %0d", quads_accepted,
             quads_dropped, quads_out, warps_issued, records_accepted);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  logic [12:0] bad_addresses[5] = '{13'h001C, 13'h1020, 13'h0FFC, 13'h1800, 13'h0104};
  int age_values[4] = '{0, 1, 2, 200};

endmodule
