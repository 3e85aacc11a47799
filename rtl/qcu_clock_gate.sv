module qcu_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // reset opens the gate so that registers behind it see synchronous reset edges
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
