module qcu_top_output
  import qcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             read_valid,
  input  logic [OUT_W-1:0] read_quad,
  output logic [2:0]       space,

  output logic             blend_valid,
  input  logic             blend_ready,
  output logic [OUT_W-1:0] blend_data,
  output logic             blend_transfer
);

  localparam int DEPTH = 4;
  localparam int ENTRIES = DEPTH + 1;

  logic reset;

  assign reset = ~rst_n;

  // last handshake on blend_
  // blend_ready is sampled without reset so that no gate stands between the pin and the flop
  logic last_ready;
  logic last_valid;
  logic refilled;

  always_ff @(posedge clk) begin
    last_ready <= blend_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= blend_valid;
    end
  end

  assign blend_transfer = last_valid & last_ready;

  // entry 0 took the front quad at the last edge
  assign refilled = blend_valid & (last_ready | ~last_valid);

  // buffer entries, written straight from the read register
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            front_select;
  logic [DEPTH-1:0]            taken;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][OUT_W-1:0] entry;

  assign entry_load = write_select & {DEPTH{read_valid}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    qcu_clock_gate u_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (entry_load[i]),
      .test_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= read_quad;
    end
  end

  // an entry copied into entry 0 is released one edge late, from the sampled handshake,
  // because blend_ready may only reach the load enables of entry 0
  assign taken = read_select & {DEPTH{refilled}};
  assign front_select = refilled ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (read_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= front_select;
      entry_valid <= (entry_valid & ~taken) | entry_load;
    end
  end

  // front of the buffer, or the read register when the buffer is empty
  logic             front_valid;
  logic [OUT_W-1:0] front_quad;

  always_comb begin
    front_quad = '0;
    for (int i = 0; i < DEPTH; i++) begin
      front_quad = front_quad | (entry[i] & {OUT_W{front_select[i]}});
    end
  end

  assign front_valid = |(entry_valid & front_select);

  // entry 0
  logic clk_0;

  qcu_clock_gate u_gate_0 (
    .clk    (clk),
    .rst    (reset),
    .en     (blend_ready | ~blend_valid),
    .test_en(scan_en),
    .gclk   (clk_0)
  );

  always_ff @(posedge clk_0) begin
    blend_data <= front_valid ? front_quad : read_quad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= blend_ready ? (front_valid | read_valid) : (blend_valid | front_valid | read_valid);
    end
  end

  // free entries
  logic [DEPTH-1:0] waiting;
  logic [2:0]       held;

  assign waiting = entry_valid & ~taken;

  always_comb begin
    held = 3'(blend_valid);
    for (int i = 0; i < DEPTH; i++) begin
      held = held + 3'(waiting[i]);
    end
  end

  assign space = 3'(ENTRIES) - held;

endmodule
