module qcu_slice
  import qcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [7:0]             cfg_age_limit,
  input  logic                   in_valid,
  input  logic [QUAD_W-1:0]      in_quad,
  output logic                   in_credit,
  output logic                   out_valid,
  output logic [SLOT_W-1:0]      out_slot,
  output logic [OUT_W-1:0]       out_quad,
  input  logic                   out_credit,
  output logic                   disp_valid,
  output logic [DESC_W-1:0]      disp_data,
  input  logic                   disp_credit,
  input  logic                   ret_valid,
  output logic                   ret_ready,
  input  logic [WARP_W-1:0]      ret_warp,
  input  logic                   ret_beat,
  input  logic [BEAT_W-1:0]      ret_data,
  output logic                   stat_warp,
  output logic                   stat_bad_return,
  output logic                   stat_credit_error
);

  localparam int COUNT_W = $clog2(WINDOW_DEPTH + 1);
  localparam int MAP_W = SB_BANKS * SB_WORD_W;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // partition reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // input queue
  logic              head_valid;
  logic [QUAD_W-1:0] head_quad;
  logic              head_pop;

  qcu_slice_queue u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_quad   (in_quad),
    .in_credit (in_credit),
    .head_valid(head_valid),
    .head_quad (head_quad),
    .head_pop  (head_pop)
  );

  // window
  logic                                      issue_allowed;
  logic                                      issue;
  logic [COUNT_W-1:0]                        quad_count;
  logic [LANE_COUNT_W-1:0]                   lane_count;
  logic [15:0]                               shader_program;
  logic [WINDOW_DEPTH-1:0][15:0]             entry_coverage;
  logic [WINDOW_DEPTH-1:0][3:0]              entry_qx;
  logic [WINDOW_DEPTH-1:0][3:0]              entry_qy;
  logic [WINDOW_DEPTH-1:0][7:0]              entry_prim;
  logic [WINDOW_DEPTH-1:0]                   entry_sample_rate;
  logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]       entry_slot;
  logic [WINDOW_DEPTH-1:0][3:0]              entry_request;
  logic [WINDOW_DEPTH-1:0][LANE_COUNT_W-1:0] entry_offset;

  qcu_slice_window u_window (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_age_limit    (cfg_age_limit),
    .head_valid       (head_valid),
    .head_quad        (head_quad),
    .head_pop         (head_pop),
    .issue_allowed    (issue_allowed),
    .issue            (issue),
    .quad_count       (quad_count),
    .lane_count       (lane_count),
    .shader_program   (shader_program),
    .entry_coverage   (entry_coverage),
    .entry_qx         (entry_qx),
    .entry_qy         (entry_qy),
    .entry_prim       (entry_prim),
    .entry_sample_rate(entry_sample_rate),
    .entry_slot       (entry_slot),
    .entry_request    (entry_request),
    .entry_offset     (entry_offset)
  );

  // compaction
  logic [WARP_W-1:0] issue_warp;
  logic              descriptor_load;
  logic              write_enable;
  logic [WARP_W-1:0] write_address;
  logic [MAP_W-1:0]  write_data;

  qcu_slice_compaction u_compaction (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_warp       (issue_warp),
    .quad_count       (quad_count),
    .lane_count       (lane_count),
    .shader_program   (shader_program),
    .entry_coverage   (entry_coverage),
    .entry_qx         (entry_qx),
    .entry_qy         (entry_qy),
    .entry_prim       (entry_prim),
    .entry_sample_rate(entry_sample_rate),
    .entry_slot       (entry_slot),
    .entry_request    (entry_request),
    .entry_offset     (entry_offset),
    .descriptor_load  (descriptor_load),
    .descriptor       (disp_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // dispatch
  logic [WARP_IDS-1:0] in_flight;
  logic                release_valid;
  logic [WARP_W-1:0]   release_warp;

  qcu_slice_dispatch u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .disp_credit      (disp_credit),
    .disp_valid       (disp_valid),
    .stat_warp        (stat_warp),
    .stat_credit_error(stat_credit_error),
    .issue_allowed    (issue_allowed),
    .issue            (issue),
    .issue_warp       (issue_warp),
    .descriptor_load  (descriptor_load),
    .in_flight        (in_flight),
    .release_valid    (release_valid),
    .release_warp     (release_warp)
  );

  // scoreboard
  logic              read_enable;
  logic [WARP_W-1:0] read_address;
  logic [MAP_W-1:0]  read_data;

  qcu_slice_scoreboard u_scoreboard (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // write-back
  qcu_slice_write_back u_write_back (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_warp       (ret_warp),
    .ret_beat       (ret_beat),
    .ret_data       (ret_data),
    .in_flight      (in_flight),
    .release_valid  (release_valid),
    .release_warp   (release_warp),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_quad       (out_quad),
    .out_credit     (out_credit),
    .stat_bad_return(stat_bad_return)
  );

endmodule
