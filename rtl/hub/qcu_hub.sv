module qcu_hub
  import qcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   rast_valid,
  input  logic                   rast_kind,
  input  logic [RAST_W-1:0]      rast_data,
  output logic                   rast_credit,

  output logic                   slice0_valid,
  output logic [QUAD_W-1:0]      slice0_quad,
  input  logic                   slice0_credit,
  output logic                   slice1_valid,
  output logic [QUAD_W-1:0]      slice1_quad,
  input  logic                   slice1_credit,
  output logic                   slice2_valid,
  output logic [QUAD_W-1:0]      slice2_quad,
  input  logic                   slice2_credit,
  output logic                   slice3_valid,
  output logic [QUAD_W-1:0]      slice3_quad,
  input  logic                   slice3_credit,

  input  logic                   rob_retire,

  output logic                   stat_quad,
  output logic                   stat_drop
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // internal reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input stage
  logic [SLICES-1:0] slice_space;
  logic              rob_space;
  logic [SLOT_W-1:0] next_slot;
  logic              reserve;
  logic [1:0]        reserve_slice;
  logic              quad_valid;
  logic [1:0]        quad_slice;
  logic [QUAD_W-1:0] quad;

  qcu_hub_input u_input (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .rast_valid   (rast_valid),
    .rast_kind    (rast_kind),
    .rast_data    (rast_data),
    .rast_credit  (rast_credit),
    .slice_space  (slice_space),
    .rob_space    (rob_space),
    .next_slot    (next_slot),
    .reserve      (reserve),
    .reserve_slice(reserve_slice),
    .quad_valid   (quad_valid),
    .quad_slice   (quad_slice),
    .quad         (quad),
    .stat_quad    (stat_quad),
    .stat_drop    (stat_drop)
  );

  // steering
  logic [SLICES-1:0] slice_valid;
  logic [QUAD_W-1:0] slice_quad [SLICES];

  qcu_hub_steer u_steer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .reserve_slice(reserve_slice),
    .slice_space  (slice_space),
    .rob_space    (rob_space),
    .next_slot    (next_slot),
    .quad_valid   (quad_valid),
    .quad_slice   (quad_slice),
    .quad         (quad),
    .rob_retire   (rob_retire),
    .slice_credit ({slice3_credit, slice2_credit, slice1_credit, slice0_credit}),
    .slice_valid  (slice_valid),
    .slice_quad   (slice_quad)
  );

  assign slice0_valid = slice_valid[0];
  assign slice1_valid = slice_valid[1];
  assign slice2_valid = slice_valid[2];
  assign slice3_valid = slice_valid[3];
  assign slice0_quad = slice_quad[0];
  assign slice1_quad = slice_quad[1];
  assign slice2_quad = slice_quad[2];
  assign slice3_quad = slice_quad[3];

endmodule
