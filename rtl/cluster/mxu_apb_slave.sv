// =============================================================================
// mxu_apb_slave.sv  -  APB slave and request handshake in apb_clk
// =============================================================================

module mxu_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,

  // APB port
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  output logic        req,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [1:0]  ready_code,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  output logic [1:0]  code_seen
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        rst_sync_n;
  logic        ack_sync;
  logic [1:0]  code_sync;
  logic        ready_sync;
  logic        issue;
  logic        refuse;
  logic        abort;
  logic        complete;

  mxu_reset_sync u_rst_sync_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  mxu_sync2 u_sync_ack (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Readiness code from the core, a synchronizer for each bit
  mxu_sync2 u_sync_core_ready_0 (
    .clk (apb_clk),
    .d   (ready_code[0]),
    .q   (code_sync[0])
  );

  mxu_sync2 u_sync_core_ready_1 (
    .clk (apb_clk),
    .d   (ready_code[1]),
    .q   (code_sync[1])
  );

  assign ready_sync = code_sync[1] ~^ code_sync[0];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // The request is a level that returns to zero. An access is refused while
  // the core is in reset, waits until the core has dropped its acknowledge
  // of the previous one, and ends with an error if the core enters reset
  // while it is open.
  assign refuse   = rst_sync_n & (state_q == IDLE) & apb_psel & ~ready_sync;
  assign issue    = rst_sync_n & (state_q == IDLE) & apb_psel & ready_sync & ~ack_sync;
  assign abort    = rst_sync_n & (state_q == WAIT) & ~ready_sync;
  assign complete = rst_sync_n & (state_q == WAIT) & ready_sync & ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!rst_sync_n) begin
      state_q   <= IDLE;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (refuse) begin
            state_q   <= RESPOND;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (issue) begin
            state_q <= WAIT;
            req_q   <= 1'b1;
          end
        end
        WAIT: begin
          if (abort) begin
            state_q   <= RESPOND;
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (complete) begin
            state_q   <= RESPOND;
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= core_error;
          end
        end
        default: begin
          state_q   <= IDLE;
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      addr_q  <= apb_paddr;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (refuse || abort) begin
      prdata_q <= '0;
    end else if (complete) begin
      prdata_q <= core_rdata;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign req         = req_q;
  assign hold_addr   = addr_q;
  assign hold_write  = write_q;
  assign hold_wdata  = wdata_q;
  assign code_seen   = code_sync;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge apb_clk)
    if (rst_sync_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_pready_one_cycle : assert property (@(posedge apb_clk) disable iff (rst_sync_n !== 1'b1 || !checks_on)
    apb_pready |=> !apb_pready);

  a_pready_in_access : assert property (@(posedge apb_clk) disable iff (rst_sync_n !== 1'b1 || !checks_on)
    apb_pready |-> apb_psel && apb_penable);

endmodule
