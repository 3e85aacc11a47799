module qcu_top
  import qcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rast_valid,
  output logic                   rast_ready,
  input  logic                   rast_kind,
  input  logic [RAST_W-1:0]      rast_data,

  output logic                   blend_valid,
  input  logic                   blend_ready,
  output logic [OUT_W-1:0]       blend_data,

  output logic                   disp0_valid,
  output logic [DESC_W-1:0]      disp0_data,
  input  logic                   disp0_credit,
  input  logic                   ret0_valid,
  output logic                   ret0_ready,
  input  logic [WARP_W-1:0]      ret0_warp,
  input  logic                   ret0_beat,
  input  logic [BEAT_W-1:0]      ret0_data,
  output logic                   disp1_valid,
  output logic [DESC_W-1:0]      disp1_data,
  input  logic                   disp1_credit,
  input  logic                   ret1_valid,
  output logic                   ret1_ready,
  input  logic [WARP_W-1:0]      ret1_warp,
  input  logic                   ret1_beat,
  input  logic [BEAT_W-1:0]      ret1_data,
  output logic                   disp2_valid,
  output logic [DESC_W-1:0]      disp2_data,
  input  logic                   disp2_credit,
  input  logic                   ret2_valid,
  output logic                   ret2_ready,
  input  logic [WARP_W-1:0]      ret2_warp,
  input  logic                   ret2_beat,
  input  logic [BEAT_W-1:0]      ret2_data,
  output logic                   disp3_valid,
  output logic [DESC_W-1:0]      disp3_data,
  input  logic                   disp3_credit,
  input  logic                   ret3_valid,
  output logic                   ret3_ready,
  input  logic [WARP_W-1:0]      ret3_warp,
  input  logic                   ret3_beat,
  input  logic [BEAT_W-1:0]      ret3_data,

  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [48:0]            scan_out
);

  // the top's own chains, core in 7:0 and apb in 8, are stitched in the layout flow
  assign scan_out[8:0] = '0;

  // resets
  logic partition_rst_n;
  logic core_rst_n;
  logic apb_rst_n;

  qcu_top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .test_mode      (test_mode),
    .partition_rst_n(partition_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n)
  );

  // rasterizer input
  logic              hub_valid;
  logic              hub_kind;
  logic [RAST_W-1:0] hub_data;
  logic              hub_credit;

  qcu_top_rast u_rast (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_kind (rast_kind),
    .rast_data (rast_data),
    .hub_valid (hub_valid),
    .hub_kind  (hub_kind),
    .hub_data  (hub_data),
    .hub_credit(hub_credit)
  );

  // hub
  logic              slice0_valid;
  logic [QUAD_W-1:0] slice0_quad;
  logic              slice0_credit;
  logic              slice1_valid;
  logic [QUAD_W-1:0] slice1_quad;
  logic              slice1_credit;
  logic              slice2_valid;
  logic [QUAD_W-1:0] slice2_quad;
  logic              slice2_credit;
  logic              slice3_valid;
  logic [QUAD_W-1:0] slice3_quad;
  logic              slice3_credit;
  logic              rob_retire;
  logic              stat_quad;
  logic              stat_drop;

  qcu_hub u_hub (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[16:9]),
    .scan_out     (scan_out[16:9]),
    .rast_valid   (hub_valid),
    .rast_kind    (hub_kind),
    .rast_data    (hub_data),
    .rast_credit  (hub_credit),
    .slice0_valid (slice0_valid),
    .slice0_quad  (slice0_quad),
    .slice0_credit(slice0_credit),
    .slice1_valid (slice1_valid),
    .slice1_quad  (slice1_quad),
    .slice1_credit(slice1_credit),
    .slice2_valid (slice2_valid),
    .slice2_quad  (slice2_quad),
    .slice2_credit(slice2_credit),
    .slice3_valid (slice3_valid),
    .slice3_quad  (slice3_quad),
    .slice3_credit(slice3_credit),
    .rob_retire   (rob_retire),
    .stat_quad    (stat_quad),
    .stat_drop    (stat_drop)
  );

  // slices
  logic [7:0]        age_limit;
  logic [SLICES-1:0] out_valid;
  logic [SLOT_W-1:0] out_slot [SLICES];
  logic [OUT_W-1:0]  out_quad [SLICES];
  logic [SLICES-1:0] out_credit;
  logic [SLICES-1:0] stat_warp;
  logic [SLICES-1:0] stat_bad_return;
  logic [SLICES-1:0] stat_credit_error;

  qcu_slice u_slice0 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[24:17]),
    .scan_out         (scan_out[24:17]),
    .cfg_age_limit    (age_limit),
    .in_valid         (slice0_valid),
    .in_quad          (slice0_quad),
    .in_credit        (slice0_credit),
    .out_valid        (out_valid[0]),
    .out_slot         (out_slot[0]),
    .out_quad         (out_quad[0]),
    .out_credit       (out_credit[0]),
    .disp_valid       (disp0_valid),
    .disp_data        (disp0_data),
    .disp_credit      (disp0_credit),
    .ret_valid        (ret0_valid),
    .ret_ready        (ret0_ready),
    .ret_warp         (ret0_warp),
    .ret_beat         (ret0_beat),
    .ret_data         (ret0_data),
    .stat_warp        (stat_warp[0]),
    .stat_bad_return  (stat_bad_return[0]),
    .stat_credit_error(stat_credit_error[0])
  );

  qcu_slice u_slice1 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[32:25]),
    .scan_out         (scan_out[32:25]),
    .cfg_age_limit    (age_limit),
    .in_valid         (slice1_valid),
    .in_quad          (slice1_quad),
    .in_credit        (slice1_credit),
    .out_valid        (out_valid[1]),
    .out_slot         (out_slot[1]),
    .out_quad         (out_quad[1]),
    .out_credit       (out_credit[1]),
    .disp_valid       (disp1_valid),
    .disp_data        (disp1_data),
    .disp_credit      (disp1_credit),
    .ret_valid        (ret1_valid),
    .ret_ready        (ret1_ready),
    .ret_warp         (ret1_warp),
    .ret_beat         (ret1_beat),
    .ret_data         (ret1_data),
    .stat_warp        (stat_warp[1]),
    .stat_bad_return  (stat_bad_return[1]),
    .stat_credit_error(stat_credit_error[1])
  );

  qcu_slice u_slice2 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[40:33]),
    .scan_out         (scan_out[40:33]),
    .cfg_age_limit    (age_limit),
    .in_valid         (slice2_valid),
    .in_quad          (slice2_quad),
    .in_credit        (slice2_credit),
    .out_valid        (out_valid[2]),
    .out_slot         (out_slot[2]),
    .out_quad         (out_quad[2]),
    .out_credit       (out_credit[2]),
    .disp_valid       (disp2_valid),
    .disp_data        (disp2_data),
    .disp_credit      (disp2_credit),
    .ret_valid        (ret2_valid),
    .ret_ready        (ret2_ready),
    .ret_warp         (ret2_warp),
    .ret_beat         (ret2_beat),
    .ret_data         (ret2_data),
    .stat_warp        (stat_warp[2]),
    .stat_bad_return  (stat_bad_return[2]),
    .stat_credit_error(stat_credit_error[2])
  );

  qcu_slice u_slice3 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[48:41]),
    .scan_out         (scan_out[48:41]),
    .cfg_age_limit    (age_limit),
    .in_valid         (slice3_valid),
    .in_quad          (slice3_quad),
    .in_credit        (slice3_credit),
    .out_valid        (out_valid[3]),
    .out_slot         (out_slot[3]),
    .out_quad         (out_quad[3]),
    .out_credit       (out_credit[3]),
    .disp_valid       (disp3_valid),
    .disp_data        (disp3_data),
    .disp_credit      (disp3_credit),
    .ret_valid        (ret3_valid),
    .ret_ready        (ret3_ready),
    .ret_warp         (ret3_warp),
    .ret_beat         (ret3_beat),
    .ret_data         (ret3_data),
    .stat_warp        (stat_warp[3]),
    .stat_bad_return  (stat_bad_return[3]),
    .stat_credit_error(stat_credit_error[3])
  );

  // merge
  logic              merge_valid;
  logic [SLOT_W-1:0] merge_slot;
  logic [OUT_W-1:0]  merge_quad;

  qcu_top_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_slot    (out_slot),
    .in_quad    (out_quad),
    .in_credit  (out_credit),
    .merge_valid(merge_valid),
    .merge_slot (merge_slot),
    .merge_quad (merge_quad)
  );

  // reorder buffer
  logic [2:0]       output_space;
  logic             read_valid;
  logic [OUT_W-1:0] read_quad;
  logic             rob_double;

  qcu_top_rob u_rob (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .merge_valid (merge_valid),
    .merge_slot  (merge_slot),
    .merge_quad  (merge_quad),
    .output_space(output_space),
    .read_valid  (read_valid),
    .read_quad   (read_quad),
    .rob_retire  (rob_retire),
    .rob_double  (rob_double)
  );

  // output
  logic blend_transfer;

  qcu_top_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_quad     (read_quad),
    .space         (output_space),
    .blend_valid   (blend_valid),
    .blend_ready   (blend_ready),
    .blend_data    (blend_data),
    .blend_transfer(blend_transfer)
  );

  // control
  logic        core_request;
  logic [2:0]  core_index;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic        core_armed;
  logic [31:0] core_read_data;

  qcu_top_apb u_apb (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_request    (core_request),
    .core_index      (core_index),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_armed      (core_armed),
    .core_read_data  (core_read_data)
  );

  qcu_top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_request      (core_request),
    .apb_index        (core_index),
    .apb_write        (core_write),
    .apb_write_data   (core_write_data),
    .acknowledge      (core_acknowledge),
    .armed            (core_armed),
    .read_data        (core_read_data),
    .stat_quad        (stat_quad),
    .stat_drop        (stat_drop),
    .blend_transfer   (blend_transfer),
    .stat_warp        (stat_warp),
    .stat_bad_return  (stat_bad_return),
    .stat_credit_error(stat_credit_error),
    .rob_double       (rob_double),
    .age_limit        (age_limit)
  );

endmodule
