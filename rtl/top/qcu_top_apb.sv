module qcu_top_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_request,
  output logic [2:0]  core_index,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic        core_armed,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5143_5501;
  localparam int LAST_INDEX = 6;

  // pins into registers
  logic        select;
  logic        enable;
  logic        write;
  logic [9:0]  index;
  logic [31:0] write_data;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge apb_pclk) begin
    write <= apb_pwrite;
    index <= apb_paddr[11:2];
    write_data <= apb_pwdata;
  end

  // handshake from the core domain
  logic acknowledge;
  logic armed;

  qcu_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .d  (core_acknowledge),
    .q  (acknowledge)
  );

  qcu_sync u_armed_sync (
    .clk(apb_pclk),
    .d  (core_armed),
    .q  (armed)
  );

  // access state
  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   fresh;
  logic   setup;
  logic   local_register;
  logic   mapped;

  // a master that entered its access phase while this side was in reset is
  // served from that phase, because its setup phase was never seen
  assign setup = select & (~enable | fresh);
  assign local_register = index == 10'd0;
  assign mapped = index <= 10'(LAST_INDEX);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      fresh <= 1'b1;
    end else if (state == RESPOND) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      core_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        IDLE: begin
          if (setup) begin
            if (local_register) begin
              apb_pready <= 1'b1;
              apb_prdata <= write ? '0 : ID_VALUE;
              state <= RESPOND;
            end else if (!mapped || !armed) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              state <= RESPOND;
            end else if (!acknowledge) begin
              core_request <= 1'b1;
              state <= WAIT;
            end else begin
              state <= START;
            end
          end
        end
        START: begin
          if (!armed) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RESPOND;
          end else if (!acknowledge) begin
            core_request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!armed) begin
            core_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge) begin
            core_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= core_write ? '0 : core_read_data;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held stable for the core domain while the request is up
  always_ff @(posedge apb_pclk) begin
    if ((state == IDLE) && setup) begin
      core_index <= index[2:0];
      core_write <= write;
      core_write_data <= write_data;
    end
  end

endmodule
