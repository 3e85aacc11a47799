module qcu_hub_slice_queue
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              reserve,
  output logic              space,

  input  logic              write,
  input  logic [QUAD_W-1:0] quad,

  input  logic              credit,
  output logic              out_valid,
  output logic [QUAD_W-1:0] out_quad
);

  // four entries cover the four edges from the reservation at the fifo pop to the send
  localparam int DEPTH = 4;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic reset;

  assign reset = ~rst_n;

  // entries
  logic [DEPTH-1:0]  write_select;
  logic [DEPTH-1:0]  read_select;
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_clk;
  logic [DEPTH-1:0][QUAD_W-1:0] entry;
  logic              send;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    qcu_clock_gate u_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (write & write_select[i]),
      .test_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= quad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{send}}))
                   | (write_select & {DEPTH{write}});
    end
  end

  logic [QUAD_W-1:0] head;
  logic              head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {QUAD_W{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);

  // slice credits
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;

  assign send = head_valid & ((credits != '0) | credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= CREDIT_W'(QUEUE_DEPTH);
    end else begin
      credit_in <= credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  // reservations made at the fifo pop and released at the send
  logic [COUNT_W-1:0] reserved;

  assign space = (reserved < COUNT_W'(DEPTH)) | send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_W'(reserve) - COUNT_W'(send);
    end
  end

  // output register
  logic out_clk;

  qcu_clock_gate u_out_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (send),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_quad <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

endmodule
