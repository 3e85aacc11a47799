module qcu_slice_dispatch
  import qcu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                disp_credit,
  output logic                disp_valid,
  output logic                stat_warp,
  output logic                stat_credit_error,
  output logic                issue_allowed,
  input  logic                issue,
  output logic [WARP_W-1:0]   issue_warp,
  input  logic                descriptor_load,
  output logic [WARP_IDS-1:0] in_flight,
  input  logic                release_valid,
  input  logic [WARP_W-1:0]   release_warp
);

  localparam int CREDIT_W = $clog2(CORE_CREDITS + 1);

  // core credits
  logic                credit;
  logic [CREDIT_W-1:0] credits;
  logic                credits_full;
  logic                credit_overflow;

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= disp_credit;
  end

  assign credits_full = credits == CREDIT_W'(CORE_CREDITS);
  assign credit_overflow = credit && credits_full && !issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(CORE_CREDITS);
      stat_credit_error <= 1'b0;
    end else begin
      credits <= credits + CREDIT_W'(credit && !credit_overflow) - CREDIT_W'(issue);
      stat_credit_error <= credit_overflow;
    end
  end

  // lowest free warp id, found among groups of eight to keep the encoder shallow
  localparam int GROUPS = WARP_IDS / 8;
  localparam int GROUP_W = $clog2(GROUPS);

  function automatic logic [2:0] lowest_of_eight(logic [7:0] bits);
    lowest_of_eight = '0;
    for (int i = 0; i < 8; i++)
      if (bits[i] && (bits & 8'((1 << i) - 1)) == '0)
        lowest_of_eight = lowest_of_eight | 3'(i);
  endfunction

  logic [WARP_IDS-1:0] free;
  logic [7:0]          group_free;
  logic [GROUP_W-1:0]  group;
  logic [7:0]          group_bits;
  logic                any_free;

  assign free = ~in_flight;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_free[g] = |free[8 * g +: 8];
  end

  assign group = lowest_of_eight(group_free);
  assign group_bits = free[8 * group +: 8];
  assign issue_warp = {group, lowest_of_eight(group_bits)};
  assign any_free = |group_free;

  // the same id as a one-hot vector for the in-flight update
  logic [WARP_IDS-1:0] taken;

  always_comb begin
    for (int w = 0; w < WARP_IDS; w++)
      taken[w] = free[w] && (free[w - w % 8 +: 8] & 8'((1 << (w % 8)) - 1)) == '0
              && (group_free & 8'((1 << (w / 8)) - 1)) == '0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else
      for (int w = 0; w < WARP_IDS; w++)
        if (issue && taken[w])
          in_flight[w] <= 1'b1;
        else if (release_valid && release_warp == WARP_W'(w))
          in_flight[w] <= 1'b0;
  end

  // issue spacing
  logic [1:0] cooldown;

  always_ff @(posedge clk) begin
    if (reset)
      cooldown <= '0;
    else if (issue)
      cooldown <= 2'd3;
    else if (cooldown != '0)
      cooldown <= cooldown - 1'b1;
  end

  assign issue_allowed = credits != '0 && any_free && cooldown == '0;

  // descriptor handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= 1'b0;
      stat_warp <= 1'b0;
    end else begin
      disp_valid <= descriptor_load;
      stat_warp <= descriptor_load;
    end
  end

endmodule
