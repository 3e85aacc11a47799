module qcu_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic test_mode,
  output logic partition_rst_n,
  output logic core_rst_n,
  output logic apb_rst_n
);

  // core domain
  logic core_synced;
  logic core_source;

  qcu_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_synced)
  );

  // scan test drives reset from the pin
  assign core_source = test_mode ? rst_n : core_synced;

  // the partitions register partition_rst_n once more, so core_rst_n is the same depth
  always_ff @(posedge clk) begin
    partition_rst_n <= core_source;
    core_rst_n <= partition_rst_n;
  end

  // apb domain
  logic apb_synced;

  qcu_sync u_apb_sync (
    .clk(apb_pclk),
    .d  (apb_presetn),
    .q  (apb_synced)
  );

  assign apb_rst_n = test_mode ? apb_presetn : apb_synced;

endmodule
