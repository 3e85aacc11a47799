module qcu_slice_scoreboard
  import qcu_pkg::*;
#(
  localparam int MAP_W = SB_BANKS * SB_WORD_W
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [WARP_W-1:0] write_address,
  input  logic [MAP_W-1:0]  write_data,
  input  logic              read_enable,
  input  logic [WARP_W-1:0] read_address,
  output logic [MAP_W-1:0]  read_data
);

  // banks 0 to 2 hold the lane map, banks 3 to 5 the quad table
  for (genvar b = 0; b < SB_BANKS; b++) begin : g_bank
    qcu_rf_64x64 u_bank (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[SB_WORD_W * b +: SB_WORD_W]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data[SB_WORD_W * b +: SB_WORD_W]),
      .write_mask   ({SB_WORD_W{1'b1}})
    );
  end

endmodule
