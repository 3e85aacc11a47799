module qcu_slice_compaction
  import qcu_pkg::*;
#(
  localparam int COUNT_W = $clog2(WINDOW_DEPTH + 1),
  localparam int MAP_W = SB_BANKS * SB_WORD_W
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      issue,
  input  logic [WARP_W-1:0]                         issue_warp,
  input  logic [COUNT_W-1:0]                        quad_count,
  input  logic [LANE_COUNT_W-1:0]                   lane_count,
  input  logic [15:0]                               shader_program,
  input  logic [WINDOW_DEPTH-1:0][15:0]             entry_coverage,
  input  logic [WINDOW_DEPTH-1:0][3:0]              entry_qx,
  input  logic [WINDOW_DEPTH-1:0][3:0]              entry_qy,
  input  logic [WINDOW_DEPTH-1:0][7:0]              entry_prim,
  input  logic [WINDOW_DEPTH-1:0]                   entry_sample_rate,
  input  logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]       entry_slot,
  input  logic [WINDOW_DEPTH-1:0][3:0]              entry_request,
  input  logic [WINDOW_DEPTH-1:0][LANE_COUNT_W-1:0] entry_offset,
  output logic                                      descriptor_load,
  output logic [DESC_W-1:0]                         descriptor,
  output logic                                      write_enable,
  output logic [WARP_W-1:0]                         write_address,
  output logic [MAP_W-1:0]                          write_data
);

  function automatic logic [1:0] nth_pixel(logic [3:0] request, logic [1:0] rank);
    logic [2:0] seen;
    nth_pixel = 2'd0;
    seen = 3'd0;
    for (int p = 0; p < 4; p++)
      if (request[p]) begin
        if (seen == {1'b0, rank})
          nth_pixel = 2'(p);
        seen = seen + 1'b1;
      end
  endfunction

  // every quad takes one to four lanes, so lane l can only belong to quads l/4 to l, and the
  // selections below look at those quads alone
  function automatic int first_quad(int lane);
    return lane / 4;
  endfunction

  function automatic int last_quad(int lane);
    return lane < WINDOW_DEPTH - 1 ? lane : WINDOW_DEPTH - 1;
  endfunction

  // lane assignment
  logic [LANES-1:0][QUAD_INDEX_W-1:0] lane_quad;
  logic [LANES-1:0][1:0]              lane_pixel;
  logic [LANES-1:0]                   lane_used;

  always_comb begin
    logic [WINDOW_DEPTH-1:0] started;
    logic [WINDOW_DEPTH-1:0] owner;
    logic [LANE_COUNT_W-1:0] offset;
    logic [3:0]              request;
    logic [1:0]              rank;

    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < WINDOW_DEPTH; q++)
        started[q] = COUNT_W'(q) < quad_count && entry_offset[q] <= LANE_COUNT_W'(l);
      for (int q = 0; q < WINDOW_DEPTH - 1; q++)
        owner[q] = started[q] && !started[q + 1];
      owner[WINDOW_DEPTH - 1] = started[WINDOW_DEPTH - 1];

      lane_quad[l] = '0;
      offset = '0;
      request = '0;
      for (int q = 0; q < WINDOW_DEPTH; q++)
        if (q >= first_quad(l) && q <= last_quad(l) && owner[q]) begin
          lane_quad[l] = lane_quad[l] | QUAD_INDEX_W'(q);
          offset = offset | entry_offset[q];
          request = request | entry_request[q];
        end

      rank = 2'(l) - offset[1:0];
      lane_pixel[l] = nth_pixel(request, rank);
      lane_used[l] = LANE_COUNT_W'(l) < lane_count;
    end
  end

  // first stage
  logic                               stage_clk;
  logic                               stage_valid;
  logic [LANES-1:0][QUAD_INDEX_W-1:0] stage_lane_quad;
  logic [LANES-1:0][1:0]              stage_lane_pixel;
  logic [LANES-1:0]                   stage_lane_used;
  logic [WINDOW_DEPTH-1:0][15:0]      stage_coverage;
  logic [WINDOW_DEPTH-1:0][3:0]       stage_qx;
  logic [WINDOW_DEPTH-1:0][3:0]       stage_qy;
  logic [WINDOW_DEPTH-1:0][7:0]       stage_prim;
  logic [WINDOW_DEPTH-1:0]            stage_sample_rate;
  logic [WINDOW_DEPTH-1:0][SLOT_W-1:0] stage_slot;
  logic [15:0]                        stage_program;
  logic [LANE_COUNT_W-1:0]            stage_lane_count;
  logic [COUNT_W-1:0]                 stage_quad_count;
  logic [WARP_W-1:0]                  stage_warp;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue;
  end

  qcu_clock_gate u_stage_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (issue),
    .test_en(scan_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lane_quad <= lane_quad;
    stage_lane_pixel <= lane_pixel;
    stage_lane_used <= lane_used;
    stage_coverage <= entry_coverage;
    stage_qx <= entry_qx;
    stage_qy <= entry_qy;
    stage_prim <= entry_prim;
    stage_sample_rate <= entry_sample_rate;
    stage_slot <= entry_slot;
    stage_program <= shader_program;
    stage_lane_count <= lane_count;
    stage_quad_count <= quad_count;
    stage_warp <= issue_warp;
  end

  // descriptor and scoreboard words
  logic [DESC_W-1:0] descriptor_next;
  logic [MAP_W-1:0]  map_next;

  always_comb begin
    logic [15:0] coverage;
    logic [3:0]  qx;
    logic [3:0]  qy;
    logic [7:0]  prim;
    logic        sample_rate;
    logic [3:0]  samples;
    logic        helper;
    logic [1:0]  pixel;
    logic [DESC_LANE_W-1:0] lane;

    descriptor_next = '0;
    descriptor_next[D_WARP_LSB +: WARP_W] = stage_warp;
    descriptor_next[D_LANE_COUNT_LSB +: LANE_COUNT_W] = stage_lane_count;
    descriptor_next[D_QUAD_COUNT_LSB +: QUAD_INDEX_W] = QUAD_INDEX_W'(stage_quad_count);
    descriptor_next[D_PROGRAM_LSB +: 16] = stage_program;

    map_next = '0;

    for (int l = 0; l < LANES; l++) begin
      pixel = stage_lane_pixel[l];
      coverage = '0;
      samples = '0;
      qx = '0;
      qy = '0;
      prim = '0;
      sample_rate = 1'b0;
      for (int q = 0; q < WINDOW_DEPTH; q++)
        if (q >= first_quad(l) && q <= last_quad(l) && stage_lane_quad[l] == QUAD_INDEX_W'(q)) begin
          coverage = stage_coverage[q];
          samples = samples | coverage[4 * pixel +: 4];
          qx = qx | stage_qx[q];
          qy = qy | stage_qy[q];
          prim = prim | stage_prim[q];
          sample_rate = sample_rate | stage_sample_rate[q];
        end
      helper = samples == 4'd0;

      lane = '0;
      lane[L_PIXEL_LSB +: 2] = pixel;
      lane[L_SAMPLES_LSB +: 4] = samples;
      lane[L_HELPER_BIT] = helper;
      lane[L_SAMPLE_RATE_BIT] = sample_rate;
      lane[L_QX_LSB +: 4] = qx;
      lane[L_QY_LSB +: 4] = qy;
      lane[L_PRIM_LSB +: 8] = prim;

      if (stage_lane_used[l]) begin
        descriptor_next[DESC_HEADER_W + DESC_LANE_W * l +: DESC_LANE_W] = lane;
        map_next[LANE_MAP_W * l +: LANE_MAP_W] =
          {sample_rate, helper, samples, pixel, stage_lane_quad[l]};
      end
    end

    // quad table in banks 3 to 5
    map_next[3 * SB_WORD_W +: LANE_COUNT_W] = stage_lane_count;
    map_next[3 * SB_WORD_W + LANE_COUNT_W +: QUAD_INDEX_W] = QUAD_INDEX_W'(stage_quad_count);
    for (int q = 0; q < WINDOW_DEPTH; q++)
      if (COUNT_W'(q) < stage_quad_count)
        map_next[3 * SB_WORD_W + LANE_COUNT_W + QUAD_INDEX_W + QUAD_ENTRY_W * q +: QUAD_ENTRY_W] =
          {stage_qy[q], stage_qx[q], stage_slot[q]};
  end

  // second stage
  logic word_clk;

  assign descriptor_load = stage_valid;

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= stage_valid;
  end

  qcu_clock_gate u_word_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (stage_valid),
    .test_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    descriptor <= descriptor_next;
    write_address <= stage_warp;
    write_data <= map_next;
  end

endmodule
