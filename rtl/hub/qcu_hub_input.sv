module qcu_hub_input
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rast_valid,
  input  logic              rast_kind,
  input  logic [RAST_W-1:0] rast_data,
  output logic              rast_credit,

  input  logic [SLICES-1:0] slice_space,
  input  logic              rob_space,
  input  logic [SLOT_W-1:0] next_slot,
  output logic              reserve,
  output logic [1:0]        reserve_slice,

  output logic              quad_valid,
  output logic [1:0]        quad_slice,
  output logic [QUAD_W-1:0] quad,

  output logic              stat_quad,
  output logic              stat_drop
);

  localparam int ENTRY_W = RAST_W + 1;
  localparam int HEADER_W = 33;
  localparam int TABLE_W = 17;

  logic reset;

  assign reset = ~rst_n;

  // input fifo
  logic [HUB_INPUT_DEPTH-1:0] write_select;
  logic [HUB_INPUT_DEPTH-1:0] read_select;
  logic [HUB_INPUT_DEPTH-1:0] entry_valid;
  logic [HUB_INPUT_DEPTH-1:0] entry_clk;
  logic [HUB_INPUT_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic                       pop;

  for (genvar i = 0; i < HUB_INPUT_DEPTH; i++) begin : g_entry
    qcu_clock_gate u_gate (
      .clk    (clk),
      .rst    (reset),
      .en     (rast_valid & write_select[i]),
      .test_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= {rast_kind, rast_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= HUB_INPUT_DEPTH'(1);
      read_select <= HUB_INPUT_DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (rast_valid) begin
        write_select <= {write_select[HUB_INPUT_DEPTH-2:0], write_select[HUB_INPUT_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[HUB_INPUT_DEPTH-2:0], read_select[HUB_INPUT_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {HUB_INPUT_DEPTH{pop}}))
                   | (write_select & {HUB_INPUT_DEPTH{rast_valid}});
    end
  end

  // head of the fifo
  logic [ENTRY_W-1:0] head;
  logic               head_valid;
  logic               head_kind;
  logic               head_uncovered;
  logic               head_quad;
  logic [1:0]         head_slice;

  always_comb begin
    head = '0;
    for (int i = 0; i < HUB_INPUT_DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign head_kind = head[RAST_W];
  assign head_uncovered = ~|head[HDR_COVERAGE_LSB +: 16];
  assign head_quad = ~head_kind & ~head_uncovered;
  assign head_slice = {head[HDR_QY_LSB + 3], head[HDR_QX_LSB + 3]};

  // pop: records and dropped quads always move, a covered quad needs its resources
  assign pop = head_valid & (~head_quad | (rob_space & slice_space[head_slice]));
  assign reserve = pop & head_quad;
  assign reserve_slice = head_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_credit <= 1'b0;
      stat_quad <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      rast_credit <= pop;
      stat_quad <= pop & ~head_kind;
      stat_drop <= pop & ~head_kind & head_uncovered;
    end
  end

  // primitive table
  logic               table_enable;
  logic               table_write;
  logic [7:0]         table_address;
  logic [TABLE_W-1:0] table_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
    end else begin
      table_enable <= pop & (head_kind | ~head_uncovered);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      table_write <= head_kind;
      table_address <= head_kind ? head[REC_PRIM_LSB +: 8] : head[HDR_PRIM_LSB +: 8];
    end
    if (pop & head_kind) begin
      table_write_data <= {head[REC_DERIVATIVE_BIT], head[REC_PROGRAM_LSB +: 16]};
    end
  end

  qcu_sram_256x64 u_table (
    .clk       (clk),
    .enable    (table_enable),
    .write     (table_write),
    .address   (table_address),
    .write_data({{(64 - TABLE_W){1'b0}}, table_write_data}),
    .read_data (table_read_data)
  );

  // quad pipeline beside the table read
  logic                s1_valid;
  logic                s2_valid;
  logic                s3_valid;
  logic [HEADER_W-1:0] s1_header;
  logic [HEADER_W-1:0] s2_header;
  logic [HEADER_W-1:0] s3_header;
  logic [SLOT_W-1:0]   s1_slot;
  logic [SLOT_W-1:0]   s2_slot;
  logic [SLOT_W-1:0]   s3_slot;
  logic [1:0]          s1_slice;
  logic [1:0]          s2_slice;
  logic [1:0]          s3_slice;
  logic [TABLE_W-1:0]  s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= reserve;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      s1_header <= {head[HDR_SAMPLE_RATE_BIT], head[31:0]};
      s1_slot <= next_slot;
      s1_slice <= head_slice;
    end
    if (s1_valid) begin
      s2_header <= s1_header;
      s2_slot <= s1_slot;
      s2_slice <= s1_slice;
    end
    if (s2_valid) begin
      s3_header <= s2_header;
      s3_slot <= s2_slot;
      s3_slice <= s2_slice;
      s3_entry <= table_read_data[TABLE_W-1:0];
    end
  end

  assign quad_valid = s3_valid;
  assign quad_slice = s3_slice;
  assign quad = {s3_slot, s3_header[32], s3_entry, s3_header[31:0]};

endmodule
