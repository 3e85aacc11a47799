`timescale 1ns/1ps

module scan_shift_tb;

  `define SCAN_NAME(name) `"name`"

  localparam int CHAINS = 8;
  localparam string PARTITION = `SCAN_NAME(`SCAN_TOP);
  localparam int MAX_CYCLES = 4096;

  // shift clock
  logic clk = 1'b0;

  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs are left open, since the scan enable must block them
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // chain lengths from the stitching list
  int length [CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", i), value));
      length[i] = value;
      if (value < 1) begin
        $display("FAIL scan shift: no length for chain %0d", i);
        $fatal(1, "missing chain length");
      end
      if (length[i] > longest)
        longest = length[i];
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: chain of %0d flops is longer than the testbench allows", longest);
      $fatal(1, "chain too long");
    end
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

  // shift, driving and sampling on the falling edge
  initial begin
    wait (cycles > 0);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end
    @(negedge clk);
    judge();
    $finish;
  end

  // scan_out of a chain of n flops shows at falling edge t the bit driven at
  // falling edge t - n, inverted once for each SDFH on the way
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[t][chain] !== (pattern[t - delay][chain] ^ inverted))
        count++;
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit inverted = length[i] % 2;
      int errors = mismatches(i, length[i], inverted);
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits compared", i, length[i],
                 inverted ? "inverted" : "not inverted", cycles - length[i]);
      end else begin
        int found = -1;
        bit found_inverted = 1'b0;
        failed++;
        for (int delay = 1; delay < cycles - 64 && found < 0; delay++)
          for (int polarity = 0; polarity < 2 && found < 0; polarity++)
            if (mismatches(i, delay, polarity) == 0) begin
              found = delay;
              found_inverted = polarity;
            end
        if (found < 0)
          $display("chain %0d: %0d of %0d bits wrong for %0d flops, and no delay matches", i,
                   errors, cycles - length[i], length[i]);
        else
          $display("chain %0d: %0d of %0d bits wrong for %0d flops, the output matches %0d flops, %0s",
                   i, errors, cycles - length[i], length[i], found,
                   found_inverted ? "inverted" : "not inverted");
      end
    end
    if (failed == 0)
      $display("PASS scan shift: %0d chains of %0s", CHAINS, PARTITION);
    else begin
      $display("FAIL scan shift: %0d of %0d chains of %0s broken", failed, CHAINS, PARTITION);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule
