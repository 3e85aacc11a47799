module qcu_hub_steer
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              reserve,
  input  logic [1:0]        reserve_slice,
  output logic [SLICES-1:0] slice_space,
  output logic              rob_space,
  output logic [SLOT_W-1:0] next_slot,

  input  logic              quad_valid,
  input  logic [1:0]        quad_slice,
  input  logic [QUAD_W-1:0] quad,

  input  logic              rob_retire,

  input  logic [SLICES-1:0] slice_credit,
  output logic [SLICES-1:0] slice_valid,
  output logic [QUAD_W-1:0] slice_quad [SLICES]
);

  localparam int ROB_COUNT_W = $clog2(ROB_SLOTS + 1);

  // reorder credits and slot numbers
  logic                   retire_in;
  logic [ROB_COUNT_W-1:0] rob_credits;

  assign rob_space = (rob_credits != '0) | retire_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_in <= 1'b0;
      rob_credits <= ROB_COUNT_W'(ROB_SLOTS);
      next_slot <= '0;
    end else begin
      retire_in <= rob_retire;
      rob_credits <= rob_credits + ROB_COUNT_W'(retire_in) - ROB_COUNT_W'(reserve);
      next_slot <= next_slot + SLOT_W'(reserve);
    end
  end

  // one queue per slice
  for (genvar n = 0; n < SLICES; n++) begin : g_slice
    qcu_hub_slice_queue u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .reserve  (reserve & (reserve_slice == 2'(n))),
      .space    (slice_space[n]),
      .write    (quad_valid & (quad_slice == 2'(n))),
      .quad     (quad),
      .credit   (slice_credit[n]),
      .out_valid(slice_valid[n]),
      .out_quad (slice_quad[n])
    );
  end

endmodule
