`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif
`ifndef SCAN_WIDTH
`define SCAN_WIDTH 8
`endif

module scan_shift_tb;

  `define SCAN_NAME(name) `"name`"

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WIDTH = `SCAN_WIDTH;
  localparam string DESIGN = `SCAN_NAME(`SCAN_TOP);
  localparam int MAX_CYCLES = 4096;

  // shift clocks
  // the APB clock runs at another period, so a chain that strays into the
  // wrong domain shifts a different number of bits and fails
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #2.5 clk = ~clk;
  always #3.5 apb_pclk = ~apb_pclk;

  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  // functional inputs are left open, since the scan enable must block them
  `SCAN_TOP dut (
    .clk        (clk),
`ifdef SCAN_APB_CLOCK
    .apb_pclk   (apb_pclk),
    .apb_presetn(1'b1),
`endif
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain lengths, ports and clocks from the stitching list
  int length [CHAINS];
  int port [CHAINS];
  int domain [CHAINS];
  string clock_name [2] = '{"clk", "apb_pclk"};
  int cycles [2] = '{0, 0};
  bit ready = 1'b0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      string clock;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", i), value));
      length[i] = value;
      if (value < 1) begin
        $display("FAIL scan shift: no length for chain %0d", i);
        $fatal(1, "missing chain length");
      end
      value = -1;
      void'($value$plusargs($sformatf("port%0d=%%d", i), value));
      port[i] = value;
      if (value < 0 || value >= WIDTH) begin
        $display("FAIL scan shift: no scan port for chain %0d", i);
        $fatal(1, "missing chain port");
      end
      for (int j = 0; j < i; j++)
        if (port[j] == port[i]) begin
          $display("FAIL scan shift: chains %0d and %0d share scan port %0d", j, i, port[i]);
          $fatal(1, "shared chain port");
        end
      clock = "";
      void'($value$plusargs($sformatf("clock%0d=%%s", i), clock));
      domain[i] = -1;
      for (int d = 0; d < 2; d++)
        if (clock == clock_name[d])
          domain[i] = d;
      if (domain[i] < 0) begin
        $display("FAIL scan shift: chain %0d is clocked from '%0s', which the testbench does not drive", i, clock);
        $fatal(1, "unknown chain clock");
      end
      if (length[i] + 256 > cycles[domain[i]])
        cycles[domain[i]] = length[i] + 256;
    end
    for (int d = 0; d < 2; d++)
      if (cycles[d] > MAX_CYCLES) begin
        $display("FAIL scan shift: chain of %0d flops is longer than the testbench allows", cycles[d] - 256);
        $fatal(1, "chain too long");
      end
    ready = 1'b1;
  end

  // pseudo-random pattern, one xorshift generator a chain
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    for (int i = 0; i < CHAINS; i++)
      state[i] = 32'h9e37_79b9 * (i + 1);
    for (int t = 0; t < MAX_CYCLES; t++)
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = xorshift(state[i]);
        pattern[t][i] = state[i][31];
      end
  end

  // shift each domain at its own clock, driving and sampling on the falling edge
  task automatic shift(int current);
    for (int t = 0; t < cycles[current]; t++) begin
      if (current == 0)
        @(negedge clk);
      else
        @(negedge apb_pclk);
      for (int i = 0; i < CHAINS; i++)
        if (domain[i] == current) begin
          seen[t][i] = scan_out[port[i]];
          scan_in[port[i]] = pattern[t][i];
        end
    end
  endtask

  initial begin
    wait (ready);
    fork
      shift(0);
      shift(1);
    join
    judge();
    $finish;
  end

  // scan_out of a chain of n flops shows at falling edge t the bit driven at
  // falling edge t - n, inverted once for each SDFH on the way
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int t = delay; t < cycles[domain[chain]]; t++)
      if (seen[t][chain] !== (pattern[t - delay][chain] ^ inverted))
        count++;
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit inverted = length[i] % 2;
      int total = cycles[domain[i]];
      int errors = mismatches(i, length[i], inverted);
      if (errors == 0) begin
        $display("chain %0d: scan_in[%0d], %0s, %0d flops, %0s, %0d bits compared", i, port[i],
                 clock_name[domain[i]], length[i], inverted ? "inverted" : "not inverted",
                 total - length[i]);
      end else begin
        int found = -1;
        bit found_inverted = 1'b0;
        failed++;
        for (int delay = 1; delay < total - 64 && found < 0; delay++)
          for (int polarity = 0; polarity < 2 && found < 0; polarity++)
            if (mismatches(i, delay, polarity) == 0) begin
              found = delay;
              found_inverted = polarity;
            end
        if (found < 0)
          $display("chain %0d: scan_in[%0d], %0d of %0d bits wrong for %0d flops, and no delay matches",
                   i, port[i], errors, total - length[i], length[i]);
        else
          $display("chain %0d: scan_in[%0d], %0d of %0d bits wrong for %0d flops, the output matches %0d flops, %0s",
                   i, port[i], errors, total - length[i], length[i], found,
                   found_inverted ? "inverted" : "not inverted");
      end
    end
    if (failed == 0)
      $display("PASS scan shift: %0d chains of %0s", CHAINS, DESIGN);
    else begin
      $display("FAIL scan shift: %0d of %0d chains of %0s broken", failed, CHAINS, DESIGN);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule
