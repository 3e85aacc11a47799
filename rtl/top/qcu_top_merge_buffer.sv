module qcu_top_merge_buffer
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [OUT_W-1:0]  in_quad,
  output logic              credit,

  input  logic              pop,
  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot,
  output logic [OUT_W-1:0]  head_quad
);

  localparam int ENTRY_W = SLOT_W + OUT_W;

  logic reset;

  assign reset = ~rst_n;

  logic [MERGE_DEPTH-1:0] write_select;
  logic [MERGE_DEPTH-1:0] read_select;
  logic [MERGE_DEPTH-1:0] entry_valid;
  logic [MERGE_DEPTH-1:0] entry_load;
  logic [MERGE_DEPTH-1:0] entry_clk;
  logic [MERGE_DEPTH-1:0][ENTRY_W-1:0] entry;

  assign entry_load = write_select & {MERGE_DEPTH{in_valid}};

  for (genvar i = 0; i < MERGE_DEPTH; i++) begin : g_entry
    qcu_clock_gate u_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (entry_load[i]),
      .test_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= {in_slot, in_quad};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= MERGE_DEPTH'(1);
      read_select <= MERGE_DEPTH'(1);
      entry_valid <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[MERGE_DEPTH-2:0], write_select[MERGE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[MERGE_DEPTH-2:0], read_select[MERGE_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {MERGE_DEPTH{pop}})) | entry_load;
      credit <= pop;
    end
  end

  logic [ENTRY_W-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign {head_slot, head_quad} = head;

endmodule
