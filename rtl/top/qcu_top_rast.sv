module qcu_top_rast
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rast_valid,
  output logic              rast_ready,
  input  logic              rast_kind,
  input  logic [RAST_W-1:0] rast_data,

  output logic              hub_valid,
  output logic              hub_kind,
  output logic [RAST_W-1:0] hub_data,
  input  logic              hub_credit
);

  localparam int DEPTH = 2;
  localparam int ENTRY_W = RAST_W + 1;
  localparam int CREDIT_W = $clog2(HUB_INPUT_DEPTH + 1);

  logic reset;

  assign reset = ~rst_n;

  // skid entries, loaded straight from the pins
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_load;
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic               accept;
  logic               send;

  assign accept = rast_valid & rast_ready;
  assign entry_load = write_select & {DEPTH{accept}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    qcu_clock_gate u_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (entry_load[i]),
      .test_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= {rast_kind, rast_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{send}})) | entry_load;
    end
  end

  logic [ENTRY_W-1:0] head;
  logic               head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);

  // ready assumes a word arrives whenever ready is high, so it never depends on rast_valid
  logic [1:0] held;
  logic [1:0] worst;

  assign held = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign worst = held + 2'(rast_ready) - 2'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
    end else begin
      rast_ready <= worst < 2'(DEPTH);
    end
  end

  // hub credits
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;

  assign send = head_valid & ((credits != '0) | credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= CREDIT_W'(HUB_INPUT_DEPTH);
      hub_valid <= 1'b0;
    end else begin
      credit_in <= hub_credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
      hub_valid <= send;
    end
  end

  logic hub_clk;

  qcu_clock_gate u_hub_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (send),
    .test_en(scan_en),
    .gclk   (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    {hub_kind, hub_data} <= head;
  end

endmodule
