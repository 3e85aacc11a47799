module qcu_top_regs
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              apb_request,
  input  logic [2:0]        apb_index,
  input  logic              apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       apb_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              acknowledge,
  output logic              armed,
  output logic [31:0]       read_data,

  input  logic              stat_quad,
  input  logic              stat_drop,
  input  logic              blend_transfer,
  input  logic [SLICES-1:0] stat_warp,
  input  logic [SLICES-1:0] stat_bad_return,
  input  logic [SLICES-1:0] stat_credit_error,
  input  logic              rob_double,

  output logic [7:0]        age_limit
);

  localparam int ERROR_W = 2 * SLICES + 1;

  // request from the apb domain
  logic request;
  logic access;

  qcu_sync u_request_sync (
    .clk(clk),
    .d  (apb_request),
    .q  (request)
  );

  // a request that was raised before this domain left reset is never served,
  // it waits for the apb side to see armed low and withdraw
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (!request) begin
        acknowledge <= 1'b0;
      end else if (armed) begin
        acknowledge <= 1'b1;
      end
    end
  end

  assign access = request & armed & ~acknowledge;

  // events from the partitions
  logic              quad_event;
  logic              drop_event;
  logic              out_event;
  logic              double_event;
  logic [SLICES-1:0] warp_event;
  logic [SLICES-1:0] bad_return_event;
  logic [SLICES-1:0] credit_error_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_event <= 1'b0;
      drop_event <= 1'b0;
      out_event <= 1'b0;
      double_event <= 1'b0;
      warp_event <= '0;
      bad_return_event <= '0;
      credit_error_event <= '0;
    end else begin
      quad_event <= stat_quad;
      drop_event <= stat_drop;
      out_event <= blend_transfer;
      double_event <= rob_double;
      warp_event <= stat_warp;
      bad_return_event <= stat_bad_return;
      credit_error_event <= stat_credit_error;
    end
  end

  // counters
  logic [31:0] quads_in;
  logic [31:0] quads_dropped;
  logic [31:0] quads_out;
  logic [31:0] warps;
  logic [2:0]  warp_sum;

  assign warp_sum = 3'(warp_event[0]) + 3'(warp_event[1]) + 3'(warp_event[2]) + 3'(warp_event[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_in <= '0;
      quads_dropped <= '0;
      quads_out <= '0;
      warps <= '0;
    end else begin
      quads_in <= quads_in + 32'(quad_event);
      quads_dropped <= quads_dropped + 32'(drop_event);
      quads_out <= quads_out + 32'(out_event);
      warps <= warps + 32'(warp_sum);
    end
  end

  // control and sticky errors, a bit set in the cycle of its clear stays set
  logic [ERROR_W-1:0] error;
  logic [ERROR_W-1:0] error_clear;

  assign error_clear = (access && apb_write && (apb_index == 3'd2)) ? apb_write_data[ERROR_W-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit <= 8'(AGE_LIMIT_RESET);
      error <= '0;
    end else begin
      if (access && apb_write && (apb_index == 3'd1)) begin
        age_limit <= apb_write_data[7:0];
      end
      error <= (error & ~error_clear) | {double_event, credit_error_event, bad_return_event};
    end
  end

  // read data, held while acknowledge is high
  logic [31:0] selected;

  always_comb begin
    case (apb_index)
      3'd1:    selected = {24'd0, age_limit};
      3'd2:    selected = {{(32 - ERROR_W){1'b0}}, error};
      3'd3:    selected = quads_in;
      3'd4:    selected = quads_dropped;
      3'd5:    selected = quads_out;
      3'd6:    selected = warps;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

endmodule
