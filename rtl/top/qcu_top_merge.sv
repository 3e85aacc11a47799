module qcu_top_merge
  import qcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [SLICES-1:0] in_valid,
  input  logic [SLOT_W-1:0] in_slot [SLICES],
  input  logic [OUT_W-1:0]  in_quad [SLICES],
  output logic [SLICES-1:0] in_credit,

  output logic              merge_valid,
  output logic [SLOT_W-1:0] merge_slot,
  output logic [OUT_W-1:0]  merge_quad
);

  logic reset;

  assign reset = ~rst_n;

  // input buffers
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  logic [SLOT_W-1:0] head_slot [SLICES];
  logic [OUT_W-1:0]  head_quad [SLICES];

  for (genvar n = 0; n < SLICES; n++) begin : g_buffer
    qcu_top_merge_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[n]),
      .in_slot   (in_slot[n]),
      .in_quad   (in_quad[n]),
      .credit    (in_credit[n]),
      .pop       (grant[n]),
      .head_valid(request[n]),
      .head_slot (head_slot[n]),
      .head_quad (head_quad[n])
    );
  end

  // round robin, starting after the last grant
  logic [1:0] last;

  always_comb begin
    grant = '0;
    for (int k = 1; k <= SLICES; k++) begin
      if (request[2'(last + 2'(k))] && (grant == '0)) begin
        grant[2'(last + 2'(k))] = 1'b1;
      end
    end
  end

  logic [1:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int n = 0; n < SLICES; n++) begin
      if (grant[n]) begin
        grant_index = 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'(SLICES - 1);
      merge_valid <= 1'b0;
    end else begin
      if (|request) begin
        last <= grant_index;
      end
      merge_valid <= |request;
    end
  end

  // one quad a cycle toward the reorder buffer
  logic [SLOT_W-1:0] selected_slot;
  logic [OUT_W-1:0]  selected_quad;
  logic              merge_clk;

  always_comb begin
    selected_slot = '0;
    selected_quad = '0;
    for (int n = 0; n < SLICES; n++) begin
      selected_slot = selected_slot | (head_slot[n] & {SLOT_W{grant[n]}});
      selected_quad = selected_quad | (head_quad[n] & {OUT_W{grant[n]}});
    end
  end

  qcu_clock_gate u_gate (
    .clk    (clk),
    .rst    (reset),
    .en     (|request),
    .test_en(scan_en),
    .gclk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_slot <= selected_slot;
    merge_quad <= selected_quad;
  end

endmodule
