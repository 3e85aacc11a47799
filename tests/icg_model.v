// simulation model of the kit cell ICGx1_ASAP7_75t_L, which has Verilog only
// under its RVT name. the enable latch is transparent while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
