module qcu_slice_window
  import qcu_pkg::*;
#(
  localparam int COUNT_W = $clog2(WINDOW_DEPTH + 1)
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [7:0]                           cfg_age_limit,
  input  logic                                 head_valid,
  input  logic [QUAD_W-1:0]                    head_quad,
  output logic                                 head_pop,
  input  logic                                 issue_allowed,
  output logic                                 issue,
  output logic [COUNT_W-1:0]                   quad_count,
  output logic [LANE_COUNT_W-1:0]              lane_count,
  output logic [15:0]                          shader_program,
  output logic [WINDOW_DEPTH-1:0][15:0]        entry_coverage,
  output logic [WINDOW_DEPTH-1:0][3:0]         entry_qx,
  output logic [WINDOW_DEPTH-1:0][3:0]         entry_qy,
  output logic [WINDOW_DEPTH-1:0][7:0]         entry_prim,
  output logic [WINDOW_DEPTH-1:0]              entry_sample_rate,
  output logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]  entry_slot,
  output logic [WINDOW_DEPTH-1:0][3:0]         entry_request,
  output logic [WINDOW_DEPTH-1:0][LANE_COUNT_W-1:0] entry_offset
);

  // age limit
  logic [7:0] age_limit;

  always_ff @(posedge clk) begin
    age_limit <= cfg_age_limit;
  end

  // lane request of the queue head
  // keep_helpers is the one term that decides whether a quad keeps its helper lanes
  logic       keep_helpers;
  logic [3:0] head_covered;
  logic [3:0] head_request;
  logic [2:0] head_lanes;

  assign keep_helpers = head_quad[Q_DERIVATIVE_BIT];

  always_comb begin
    for (int p = 0; p < 4; p++)
      head_covered[p] = |head_quad[Q_COVERAGE_LSB + 4 * p +: 4];
  end

  assign head_request = head_covered | {4{keep_helpers}};
  assign head_lanes = 3'(head_request[0]) + 3'(head_request[1]) + 3'(head_request[2])
                    + 3'(head_request[3]);

  // window input register
  logic              next_valid;
  logic [15:0]       next_coverage;
  logic [3:0]        next_qx;
  logic [3:0]        next_qy;
  logic [7:0]        next_prim;
  logic [15:0]       next_program;
  logic              next_sample_rate;
  logic [SLOT_W-1:0] next_slot;
  logic [3:0]        next_request;
  logic [2:0]        next_lanes;
  logic              next_clk;
  logic              insert;

  assign head_pop = head_valid && (!next_valid || insert);

  always_ff @(posedge clk) begin
    if (reset)
      next_valid <= 1'b0;
    else if (head_pop)
      next_valid <= 1'b1;
    else if (insert)
      next_valid <= 1'b0;
  end

  qcu_clock_gate u_next_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (head_pop),
    .test_en(scan_en),
    .gclk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_coverage <= head_quad[Q_COVERAGE_LSB +: 16];
    next_qx <= head_quad[Q_QX_LSB +: 4];
    next_qy <= head_quad[Q_QY_LSB +: 4];
    next_prim <= head_quad[Q_PRIM_LSB +: 8];
    next_program <= head_quad[Q_PROGRAM_LSB +: 16];
    next_sample_rate <= head_quad[Q_SAMPLE_RATE_BIT];
    next_slot <= head_quad[Q_SLOT_LSB +: SLOT_W];
    next_request <= head_request;
    next_lanes <= head_lanes;
  end

  // close and insert decisions
  logic                    empty;
  logic                    same_program;
  logic                    fits;
  logic                    depth_full;
  logic                    lanes_full;
  logic                    blocked;
  logic                    aged;
  logic                    restart;
  logic [LANE_COUNT_W-1:0] room;
  logic [7:0]              age;

  assign empty = quad_count == '0;
  assign fits = LANE_COUNT_W'(next_lanes) <= room;
  assign depth_full = quad_count == COUNT_W'(WINDOW_DEPTH);
  assign lanes_full = room == '0;
  assign blocked = next_valid && !(same_program && fits);
  assign aged = age == '0;

  assign issue = !empty && (lanes_full || depth_full || blocked || aged) && issue_allowed;
  assign insert = next_valid && (issue || empty || (same_program && fits && !depth_full));
  assign restart = issue || empty;

  // program match, registered beside the window input register to keep the compare off the
  // issue path
  logic [15:0] head_program;
  logic        head_matches_next;
  logic        head_matches_window;
  logic        next_matches_window;

  assign head_program = head_quad[Q_PROGRAM_LSB +: 16];
  assign head_matches_next = head_program == next_program;
  assign head_matches_window = head_program == shader_program;
  assign next_matches_window = next_program == shader_program;

  always_ff @(posedge clk) begin
    if (reset)
      same_program <= 1'b0;
    else if (head_pop)
      same_program <= restart && insert ? head_matches_next : head_matches_window;
    else if (!(restart && insert))
      same_program <= next_matches_window;
  end

  // window state, with the free lanes kept beside the count for the fit check
  always_ff @(posedge clk) begin
    if (reset) begin
      quad_count <= '0;
      lane_count <= '0;
      room <= LANE_COUNT_W'(LANES);
    end else if (restart) begin
      quad_count <= COUNT_W'(insert);
      lane_count <= insert ? LANE_COUNT_W'(next_lanes) : '0;
      room <= LANE_COUNT_W'(LANES) - (insert ? LANE_COUNT_W'(next_lanes) : '0);
    end else if (insert) begin
      quad_count <= quad_count + 1'b1;
      lane_count <= lane_count + LANE_COUNT_W'(next_lanes);
      room <= room - LANE_COUNT_W'(next_lanes);
    end
  end

  // age counts down from the limit once the first quad is in
  always_ff @(posedge clk) begin
    if (reset)
      age <= '0;
    else if (restart && insert)
      age <= age_limit;
    else if (age != '0)
      age <= age - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      shader_program <= '0;
    else if (restart && insert)
      shader_program <= next_program;
  end

  // entries
  logic                    entry_clk;
  logic [COUNT_W-1:0]      target;
  logic [LANE_COUNT_W-1:0] target_offset;

  assign target = restart ? '0 : quad_count;
  assign target_offset = restart ? '0 : lane_count;

  qcu_clock_gate u_entry_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (insert),
    .test_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++)
      if (insert && target == COUNT_W'(i)) begin
        entry_coverage[i] <= next_coverage;
        entry_qx[i] <= next_qx;
        entry_qy[i] <= next_qy;
        entry_prim[i] <= next_prim;
        entry_sample_rate[i] <= next_sample_rate;
        entry_slot[i] <= next_slot;
        entry_request[i] <= next_request;
        entry_offset[i] <= target_offset;
      end
  end

endmodule
