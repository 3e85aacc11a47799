module qcu_slice_queue
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [QUAD_W-1:0] in_quad,
  output logic              in_credit,
  output logic              head_valid,
  output logic [QUAD_W-1:0] head_quad,
  input  logic              head_pop
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // port registers
  logic              push;
  logic [QUAD_W-1:0] push_quad;

  always_ff @(posedge clk) begin
    if (reset)
      push <= 1'b0;
    else
      push <= in_valid;
  end

  always_ff @(posedge clk) begin
    push_quad <= in_quad;
  end

  // pointers
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (head_pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !head_pop)
        count <= count + 1'b1;
      else if (head_pop && !push)
        count <= count - 1'b1;
      in_credit <= head_pop;
    end
  end

  // entries
  logic              entry_clk;
  logic [QUAD_W-1:0] entry [QUEUE_DEPTH];

  qcu_clock_gate u_entry_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (push),
    .test_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (push && write_pointer == POINTER_W'(i))
        entry[i] <= push_quad;
  end

  assign head_valid = count != '0;
  assign head_quad = entry[read_pointer];

endmodule
