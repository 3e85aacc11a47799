module qcu_top_rob
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              merge_valid,
  input  logic [SLOT_W-1:0] merge_slot,
  input  logic [OUT_W-1:0]  merge_quad,

  input  logic [2:0]        output_space,
  output logic              read_valid,
  output logic [OUT_W-1:0]  read_quad,

  output logic              rob_retire,
  output logic              rob_double
);

  localparam int BANKS = 5;
  localparam int ENTRY_W = 64 * BANKS;

  logic reset;

  assign reset = ~rst_n;

  // slot valid bits
  logic [ROB_SLOTS-1:0] slot_valid;
  logic                 merge_hit;

  assign merge_hit = slot_valid[merge_slot];

  // write: a slot that is already valid keeps its quad
  logic              write_enable;
  logic [SLOT_W-1:0] write_address;
  logic [OUT_W-1:0]  write_quad;
  logic              write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      rob_double <= 1'b0;
    end else begin
      write_enable <= merge_valid & ~merge_hit;
      rob_double <= merge_valid & merge_hit;
    end
  end

  qcu_clock_gate u_write_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (merge_valid),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= merge_slot;
    write_quad <= merge_quad;
  end

  // read from the head, one slot a cycle
  logic [SLOT_W-1:0] head;
  logic              head_valid;
  logic              read_enable;
  logic [SLOT_W-1:0] read_address;
  logic              landing;
  logic [1:0]        in_flight;
  logic              issue;

  assign head_valid = slot_valid[head];

  // every read issued must find an entry even if the blender stalls from now on,
  // so the reads in flight are held against the free entries and blend_ready is not used
  assign in_flight = 2'(read_enable) + 2'(landing) + 2'(read_valid);
  assign issue = head_valid & ({1'b0, in_flight} < output_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      read_enable <= 1'b0;
      landing <= 1'b0;
      read_valid <= 1'b0;
      rob_retire <= 1'b0;
    end else begin
      if (issue) begin
        head <= head + 1'b1;
      end
      read_enable <= issue;
      landing <= read_enable;
      read_valid <= landing;
      rob_retire <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= head;
    end
  end

  // the valid bit is cleared from the registered read enable to keep issue off the 128 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < ROB_SLOTS; s++) begin
        if (merge_valid && !merge_hit && (merge_slot == SLOT_W'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (read_enable && (read_address == SLOT_W'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // banks
  logic [ENTRY_W-1:0] bank_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0] bank_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_write_data = {{(ENTRY_W - OUT_W){1'b0}}, write_quad};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qcu_rf_128x64 u_bank (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (bank_read_data[64*b +: 64]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (bank_write_data[64*b +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  // read register, loaded straight from the bank outputs
  logic read_clk;

  qcu_clock_gate u_read_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (landing),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_quad <= bank_read_data[OUT_W-1:0];
  end

endmodule
