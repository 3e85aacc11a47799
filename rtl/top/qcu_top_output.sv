module qcu_top_output
  import qcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             landing,
  input  logic [OUT_W-1:0] read_quad,
  output logic [2:0]       held,

  output logic             blend_valid,
  input  logic             blend_ready,
  output logic [OUT_W-1:0] blend_data,
  output logic             blend_transfer
);

  logic reset;

  assign reset = ~rst_n;

  // the entries stay packed toward entry 0, which drives blend_data, and a landing read
  // takes the lowest entry left free by this edge's transfer, so blend_ready reaches
  // the data only through the gate enables
  logic             valid_1;
  logic             valid_2;
  logic [OUT_W-1:0] data_1;
  logic [OUT_W-1:0] data_2;

  assign held = {valid_2, valid_1, blend_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      blend_transfer <= 1'b0;
    end else begin
      blend_valid <= blend_ready ? (valid_1 | landing) : (blend_valid | landing);
      valid_1 <= blend_ready ? (valid_2 | (landing & valid_1)) : (valid_1 | (landing & blend_valid));
      valid_2 <= blend_ready ? (landing & valid_2) : (valid_2 | (landing & valid_1));
      blend_transfer <= blend_valid & blend_ready;
    end
  end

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
    blend_data <= valid_1 ? data_1 : read_quad;
  end

  // entry 1
  logic clk_1;

  qcu_clock_gate u_gate_1 (
    .clk    (clk),
    .rst    (reset),
    .en     (blend_ready | ~valid_1),
    .test_en(scan_en),
    .gclk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    data_1 <= valid_2 ? data_2 : read_quad;
  end

  // entry 2
  logic clk_2;

  qcu_clock_gate u_gate_2 (
    .clk    (clk),
    .rst    (reset),
    .en     (landing),
    .test_en(scan_en),
    .gclk   (clk_2)
  );

  always_ff @(posedge clk_2) begin
    data_2 <= read_quad;
  end

endmodule
