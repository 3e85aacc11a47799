module qcu_slice_write_back
  import qcu_pkg::*;
#(
  localparam int MAP_W = SB_BANKS * SB_WORD_W
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                ret_valid,
  output logic                ret_ready,
  input  logic [WARP_W-1:0]   ret_warp,
  input  logic                ret_beat,
  input  logic [BEAT_W-1:0]   ret_data,
  input  logic [WARP_IDS-1:0] in_flight,
  output logic                release_valid,
  output logic [WARP_W-1:0]   release_warp,
  output logic                read_enable,
  output logic [WARP_W-1:0]   read_address,
  input  logic [MAP_W-1:0]    read_data,
  output logic                out_valid,
  output logic [SLOT_W-1:0]   out_slot,
  output logic [OUT_W-1:0]    out_quad,
  input  logic                out_credit,
  output logic                stat_bad_return
);

  // cycles allowed from the edge of beat 1 to the edge that registers the warp's first quad
  localparam int LATENCY_LIMIT = 5;
  localparam int BACKLOG_W = $clog2(3 * WINDOW_DEPTH + 1);
  localparam int CREDIT_W = $clog2(MERGE_DEPTH + 2);
  localparam int TABLE_LSB = 3 * SB_WORD_W;
  localparam int TABLE_QUAD_LSB = TABLE_LSB + LANE_COUNT_W + QUAD_INDEX_W;

  // beat registers
  logic              transfer;
  logic              beat_valid;
  logic              beat_number;
  logic [WARP_W-1:0] beat_warp;

  assign transfer = ret_valid && ret_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      beat_valid <= transfer;
      read_enable <= transfer && !ret_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_number <= ret_beat;
    beat_warp <= ret_warp;
  end

  assign read_address = beat_warp;

  // return checks
  logic              pending;
  logic              pending_next;
  logic [WARP_W-1:0] pending_warp;
  logic              accept_first;
  logic              accept_last;
  logic              bad;

  assign accept_first = beat_valid && !beat_number && in_flight[beat_warp];
  assign accept_last = beat_valid && beat_number && pending && pending_warp == beat_warp;
  assign bad = beat_valid && (beat_number ? !accept_last : pending || !in_flight[beat_warp]);
  assign pending_next = beat_valid ? accept_first : pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      stat_bad_return <= 1'b0;
    end else begin
      pending <= pending_next;
      stat_bad_return <= bad;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first)
      pending_warp <= beat_warp;
  end

  assign release_valid = accept_last;
  assign release_warp = beat_warp;

  // capture sets, used by alternate warps
  logic write_set;
  logic write_set_next;

  assign write_set_next = write_set ^ accept_last;

  always_ff @(posedge clk) begin
    if (reset)
      write_set <= 1'b0;
    else
      write_set <= write_set_next;
  end

  logic [1:0][1:0][BEAT_W-1:0] capture;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic              capture_clk;
      logic [BEAT_W-1:0] beat_data;

      qcu_clock_gate u_capture_gate (
        .clk    (clk),
        .rst    (reset),
        .en     (transfer && ret_beat == 1'(b) && write_set_next == 1'(s)),
        .test_en(scan_en),
        .gclk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        beat_data <= ret_data;
      end

      assign capture[s][b] = beat_data;
    end
  end

  // lane map and quad table, registered two edges after beat 0
  logic beat_set;
  logic read_pending;
  logic read_set;

  always_ff @(posedge clk) begin
    beat_set <= write_set_next;
    read_set <= beat_set;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  logic [1:0][MAP_W-1:0]        map;
  logic [1:0][QUAD_INDEX_W-1:0] map_quads;

  for (genvar s = 0; s < 2; s++) begin : g_map
    logic             map_clk;
    logic [MAP_W-1:0] map_word;

    qcu_clock_gate u_map_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (read_pending && read_set == 1'(s)),
      .test_en(scan_en),
      .gclk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map_word <= read_data;
    end

    assign map[s] = map_word;
    assign map_quads[s] = map[s][TABLE_LSB + LANE_COUNT_W +: QUAD_INDEX_W];
  end

  // output sequencing
  logic [1:0]              full;
  logic                    out_set;
  logic [QUAD_INDEX_W-1:0] out_index;
  logic [QUAD_INDEX_W-1:0] draining;
  logic                    two_left;
  logic                    credit;
  logic [CREDIT_W-1:0]     credits;
  logic [CREDIT_W-1:0]     available;
  logic [CREDIT_W-1:0]     credits_left;
  logic                    load;
  logic                    last;

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= out_credit;
  end

  assign available = credits + CREDIT_W'(credit);
  assign draining = map_quads[out_set];
  assign load = full[out_set] && available != '0;
  assign last = out_index + QUAD_INDEX_W'(1) == draining;
  assign two_left = out_index + QUAD_INDEX_W'(2) == draining;
  assign credits_left = available - CREDIT_W'(load);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(MERGE_DEPTH);
      full <= '0;
      out_set <= 1'b0;
      out_index <= '0;
      out_valid <= 1'b0;
    end else begin
      credits <= credits_left > CREDIT_W'(MERGE_DEPTH) ? CREDIT_W'(MERGE_DEPTH) : credits_left;
      if (load && last)
        full[out_set] <= 1'b0;
      if (accept_last)
        full[write_set] <= 1'b1;
      if (load) begin
        out_index <= last ? '0 : out_index + 1'b1;
        out_set <= out_set ^ last;
      end
      out_valid <= load;
    end
  end

  // lane selection
  // each set's lane matches are decided ahead of the set select, so that
  // out_set reaches only the last selects and not the lane compares
  logic [MAP_W-1:0]              map_selected;
  logic [2 * BEAT_W-1:0]         data_selected;
  logic [QUAD_ENTRY_W-1:0]       entry_selected;
  logic [1:0][4 * LANES-1:0]     set_match;
  logic [4 * LANES-1:0]          match;
  logic [3:0][RGBA_W-1:0]        rgba;
  logic [3:0][3:0]               coverage;

  assign map_selected = out_set ? map[1] : map[0];
  assign data_selected = out_set ? {capture[1][1], capture[1][0]} : {capture[0][1], capture[0][0]};

  for (genvar s = 0; s < 2; s++) begin : g_match_set
    for (genvar p = 0; p < 4; p++) begin : g_match_pixel
      for (genvar l = 0; l < LANES; l++) begin : g_match_lane
        logic [LANE_MAP_W-1:0] lane;

        assign lane = map[s][LANE_MAP_W * l +: LANE_MAP_W];
        assign set_match[s][p * LANES + l] = LANE_COUNT_W'(l) < map[s][TABLE_LSB +: LANE_COUNT_W]
                                          && lane[3:0] == out_index && lane[5:4] == 2'(p) && !lane[10];
      end
    end
  end

  assign match = out_set ? set_match[1] : set_match[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rgba[p] = '0;
      coverage[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (match[p * LANES + l]) begin
          rgba[p] = rgba[p] | data_selected[RGBA_W * l +: RGBA_W];
          coverage[p] = coverage[p] | map_selected[LANE_MAP_W * l + 6 +: 4];
        end
      end
    end

    entry_selected = '0;
    for (int q = 0; q < WINDOW_DEPTH; q++)
      if (out_index == QUAD_INDEX_W'(q))
        entry_selected = entry_selected | map_selected[TABLE_QUAD_LSB + QUAD_ENTRY_W * q +: QUAD_ENTRY_W];
  end

  // output register
  logic output_clk;

  qcu_clock_gate u_output_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (load),
    .test_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_slot <= entry_selected[SLOT_W-1:0];
    out_quad <= {coverage, entry_selected[14:11], entry_selected[10:7], rgba};
  end

  // return flow control
  // ret_ready is registered, so it is decided for a beat two edges ahead. quads still waiting,
  // and a warp completing now whose map is not yet registered (counted as a full window), are
  // held against the latency limit whenever that beat can be a beat 1. a set is written again
  // only once its last quad is registered, counting only output loads that credits guarantee.
  logic [BACKLOG_W-1:0] draining_quads;
  logic [BACKLOG_W-1:0] waiting_quads;
  logic [BACKLOG_W-1:0] completing_quads;
  logic [BACKLOG_W-1:0] index_limit;
  logic                 latency_ok;
  logic [1:0]           drained;
  logic                 sets_ok;

  // the draining warp's count is held against the limit plus out_index, so that no
  // subtraction sits on the path
  assign draining_quads = full[out_set] ? BACKLOG_W'(draining) : '0;
  assign waiting_quads = full[!out_set] ? BACKLOG_W'(map_quads[!out_set]) : '0;
  assign completing_quads = read_pending ? BACKLOG_W'(WINDOW_DEPTH) : BACKLOG_W'(map_quads[write_set]);
  assign index_limit = BACKLOG_W'(out_index) + BACKLOG_W'(LATENCY_LIMIT + 1);

  always_comb begin
    if (!accept_last)
      latency_ok = draining_quads + waiting_quads <= index_limit;
    else if (full[out_set])
      latency_ok = draining_quads + completing_quads <= index_limit;
    else
      latency_ok = completing_quads <= BACKLOG_W'(LATENCY_LIMIT);
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      drained[s] = !full[s]
                || (out_set == 1'(s) && load
                    && (last || (two_left && available >= CREDIT_W'(2))));
  end

  assign sets_ok = drained[write_set_next]
                && (!(pending_next && ret_ready) || drained[!write_set_next]);

  always_ff @(posedge clk) begin
    if (reset)
      ret_ready <= 1'b0;
    else
      ret_ready <= (latency_ok || !(pending_next || ret_ready)) && sets_ok;
  end

endmodule
