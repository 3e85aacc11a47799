`timescale 1ns/1ps

module four_state_tb;
  import qcu_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n;
  logic apb_presetn;

  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // idle inputs
  logic              rast_valid = 1'b0;
  logic              rast_kind = 1'b0;
  logic [RAST_W-1:0] rast_data = '0;
  logic              blend_ready = 1'b1;
  logic [3:0]        disp_credit = '0;
  logic [3:0]        ret_valid = '0;
  logic [WARP_W-1:0] ret_warp = '0;
  logic              ret_beat = 1'b0;
  logic [BEAT_W-1:0] ret_data = '0;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [11:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;

  logic              rast_ready;
  logic              blend_valid;
  logic [OUT_W-1:0]  blend_data;
  logic [3:0]        disp_valid;
  logic [DESC_W-1:0] disp_data [4];
  logic [3:0]        ret_ready;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic [48:0]       scan_out;

  qcu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_kind   (rast_kind),
    .rast_data   (rast_data),
    .blend_valid (blend_valid),
    .blend_ready (blend_ready),
    .blend_data  (blend_data),
    .disp0_valid (disp_valid[0]),
    .disp0_data  (disp_data[0]),
    .disp0_credit(disp_credit[0]),
    .ret0_valid  (ret_valid[0]),
    .ret0_ready  (ret_ready[0]),
    .ret0_warp   (ret_warp),
    .ret0_beat   (ret_beat),
    .ret0_data   (ret_data),
    .disp1_valid (disp_valid[1]),
    .disp1_data  (disp_data[1]),
    .disp1_credit(disp_credit[1]),
    .ret1_valid  (ret_valid[1]),
    .ret1_ready  (ret_ready[1]),
    .ret1_warp   (ret_warp),
    .ret1_beat   (ret_beat),
    .ret1_data   (ret_data),
    .disp2_valid (disp_valid[2]),
    .disp2_data  (disp_data[2]),
    .disp2_credit(disp_credit[2]),
    .ret2_valid  (ret_valid[2]),
    .ret2_ready  (ret_ready[2]),
    .ret2_warp   (ret_warp),
    .ret2_beat   (ret_beat),
    .ret2_data   (ret_data),
    .disp3_valid (disp_valid[3]),
    .disp3_data  (disp_data[3]),
    .disp3_credit(disp_credit[3]),
    .ret3_valid  (ret_valid[3]),
    .ret3_ready  (ret_ready[3]),
    .ret3_warp   (ret_warp),
    .ret3_beat   (ret_beat),
    .ret3_data   (ret_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (49'd0),
    .scan_out    (scan_out)
  );

  // reset pins, released on a falling edge after the minimum length. a length
  // of 0 leaves the pin high from the start, which must fail the check.
  int reset_cycles = 6;
  int apb_reset_cycles = 3;
  int window_cycles = 400;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    rst_n = reset_cycles == 0;
    apb_presetn = apb_reset_cycles == 0;
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
  end

  // check windows
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit read_done = 1'b0;
  bit window_over = 1'b0;

  initial begin
    wait (rst_n);
    repeat (5) @(posedge clk);
    core_armed = 1'b1;
    repeat (window_cycles) @(posedge clk);
    window_over = 1'b1;
  end

  initial begin
    wait (apb_presetn);
    repeat (3) @(posedge apb_pclk);
    apb_armed = 1'b1;
  end

  // samples, taken mid-cycle after the outputs have settled
  localparam int CORE_COUNT = 10;

  logic [CORE_COUNT-1:0] core_outputs;
  string core_names [CORE_COUNT] = '{
    "rast_ready", "blend_valid",
    "disp0_valid", "disp1_valid", "disp2_valid", "disp3_valid",
    "ret0_ready", "ret1_ready", "ret2_ready", "ret3_ready"
  };

  assign core_outputs = {ret_ready[3], ret_ready[2], ret_ready[1], ret_ready[0],
                         disp_valid[3], disp_valid[2], disp_valid[1], disp_valid[0],
                         blend_valid, rast_ready};

  int unknown_count = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int data_samples = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("unknown %s = %s at %t", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_armed && !window_over) begin
      core_samples++;
      for (int i = 0; i < CORE_COUNT; i++)
        if ($isunknown(core_outputs[i]))
          report_unknown(core_names[i], $sformatf("%b", core_outputs[i]));
    end
    if (apb_armed && !window_over) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
    if (read_done && !window_over) begin
      data_samples++;
      if ($isunknown(apb_prdata))
        report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
    end
  end

  // apb reads
  int read_errors = 0;

  task automatic apb_read(logic [11:0] address, logic [31:0] expected);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < 20) begin
      waits++;
      @(posedge apb_pclk);
    end
    if (apb_pready !== 1'b1) begin
      read_errors++;
      $display("read of 0x%03h got no apb_pready in %0d cycles", address, waits);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      read_errors++;
      $display("read of 0x%03h returned %h with apb_pslverr %b, expected %h", address,
               apb_prdata, apb_pslverr, expected);
    end else begin
      $display("read of 0x%03h returned %h after %0d wait cycles", address, apb_prdata, waits);
    end
    read_done = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // the core domain must be out of reset for more than 4 apb_pclk cycles
  // before a core register is read, to avoid the early apb_pslverr window
  initial begin
    wait (apb_armed && core_armed);
    repeat (6) @(posedge apb_pclk);
    apb_read(12'h000, 32'h5143_5501);
    apb_read(12'h004, 32'h0000_0020);
  end

  // verdict
  initial begin
    wait (window_over);
    #0.1;
    $display("samples: %0d core, %0d apb response, %0d apb_prdata", core_samples, apb_samples,
             data_samples);
    if (unknown_count == 0 && read_errors == 0 && core_samples == window_cycles
        && apb_samples > 0 && data_samples > 0) begin
      $display("PASS four-state reset");
      $finish;
    end
    $display("FAIL four-state reset: %0d unknown samples, %0d bad reads", unknown_count,
             read_errors);
    $fatal(1, "four-state reset check failed");
  end

  initial begin
    #20000;
    $display("FAIL four-state reset: watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
