// =============================================================================
// mxu_cl_jobctl.sv  -  job sequencing, drain order and tile wake
// =============================================================================

module mxu_cl_jobctl
  import mxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Register file
  input  logic                       start,
  input  logic                       reg_gate_en,
  input  logic [ROW_W-1:0]           reg_rows_m1,
  input  logic [PASS_W-1:0]          reg_passes_m1,
  input  logic [SLOT_W-1:0]          reg_first_slot,
  input  logic [3*LANES-1:0]         reg_thresh,
  input  logic [MASK_W*TILES-1:0]    reg_col_mask,
  output logic                       busy,
  output logic                       pending,
  output logic                       draining,

  // Ingress and splitter
  output logic                       open_start,
  output logic [ROW_W-1:0]           rows_m1,
  output logic [PASS_W-1:0]          passes_m1,
  input  logic                       accept_done,
  output logic [3*LANES-1:0]         thresh,

  // Compactor
  input  logic                       vector_done,
  input  logic                       load_issued,
  input  logic                       beat_present,
  output logic [ROW_W-1:0]           row,
  output logic                       pass_first,
  output logic                       pass_start,
  output logic                       swap_ready,
  output logic                       load_more,
  output logic [SLOT_W-1:0]          load_slot,
  output logic                       load_inject,

  // Weight router
  input  logic [TILES-1:0]           wl_demand,

  // Result gather
  input  logic                       credit_ok,
  input  logic                       last_taken,
  output logic                       drain_issue,
  output logic                       drain_live,
  output logic [2:0]                 drain_tile,
  output logic [ROW_W-1:0]           drain_row,
  output logic                       drain_last,

  // Tiles
  output logic [TILES-1:0]           tile_live,
  output logic [MASK_W*TILES-1:0]    col_mask,
  output logic                       gate_en,
  output logic [TILES-1:0]           wake
);

  // ---------------------------------------------------------------------------
  // Fixed waits
  // ---------------------------------------------------------------------------
  // The initial load beat sits in the beat register one cycle after it is
  // formed, and a vector's first beat reaches it three cycles after the act
  // handshake, so act_ready may rise L_LOAD - 2 cycles after the load.
  localparam int LOAD_CYCLES = L_LOAD - 2;

  // From the cycle the job's last beat is formed, the beat reaches the tile
  // ports 3 cycles later and its write register 6 after that. The first drain
  // request reaches the tile ports 2 cycles after the write register, and a
  // request takes at least 2 cycles from issue to the tile ports.
  localparam int BEAT_TO_PORT  = 3;
  localparam int PORT_TO_WRITE = 6;
  localparam int DRAIN_MARGIN  = 2;
  localparam int ISSUE_TO_PORT = 2;
  localparam int SETTLE_CYCLES = BEAT_TO_PORT + PORT_TO_WRITE + DRAIN_MARGIN - ISSUE_TO_PORT - 1;

  localparam int HOLD_W = 6;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    VECTORS,
    FLUSH,
    SETTLE,
    DRAIN,
    FINISH
  } state_t;

  state_t                     state_q;
  state_t                     state_d;
  logic [3:0]                 timer_q;
  logic                       pending_q;
  logic                       start_now;

  logic [ROW_W-1:0]           rows_m1_q;
  logic [PASS_W-1:0]          passes_m1_q;
  logic [3*LANES-1:0]         thresh_q;
  logic [MASK_W*TILES-1:0]    col_mask_q;
  logic [TILES-1:0]           live_q;
  logic                       gate_en_q;

  logic [ROW_W-1:0]           row_q;
  logic [PASS_W-1:0]          pass_q;
  logic                       row_zero_q;
  logic                       row_last_q;
  logic                       pass_zero_q;
  logic                       pass_last_q;
  logic [SLOT_W-1:0]          slot_q;
  logic [3:0]                 load_age_q;

  logic [2:0]                 drain_tile_q;
  logic [ROW_W-1:0]           drain_row_q;
  logic                       drain_row_last_q;
  logic                       drain_end;

  logic [7:0]                 live_padded;
  logic [TILES-1:0]           demand;
  logic [TILES-1:0]           wake_q;
  logic [HOLD_W-1:0]          hold_q [TILES];

  // ---------------------------------------------------------------------------
  // Job state
  // ---------------------------------------------------------------------------
  assign start_now = (state_q == IDLE) && (start || pending_q);
  assign drain_end = drain_row_last_q && (drain_tile_q == 3'(TILES-1));

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE:    if (start_now) state_d = LOAD;
      LOAD:    if (timer_q == 4'(LOAD_CYCLES-1)) state_d = VECTORS;
      VECTORS: if (accept_done) state_d = FLUSH;
      FLUSH:   if (vector_done && row_last_q && pass_last_q) state_d = SETTLE;
      SETTLE:  if (timer_q == 4'(SETTLE_CYCLES-1)) state_d = DRAIN;
      DRAIN:   if (drain_issue && drain_end) state_d = FINISH;
      FINISH:  if (last_taken) state_d = IDLE;
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= '0;
    end else begin
      state_q <= state_d;
      timer_q <= (state_d != state_q) ? '0 : timer_q + 1'b1;
    end
  end

  // A start during a job is held once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (state_q == IDLE) begin
      pending_q <= 1'b0;
    end else if (start) begin
      pending_q <= 1'b1;
    end
  end

  assign open_start  = (state_q == LOAD) && (timer_q == 4'(LOAD_CYCLES-1));
  assign load_inject = (state_q == LOAD) && (timer_q == '0);

  // ---------------------------------------------------------------------------
  // Settings of the running job
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_m1_q   <= '0;
      passes_m1_q <= '0;
      col_mask_q  <= '0;
      live_q      <= '1;
    end else if (start_now) begin
      rows_m1_q   <= reg_rows_m1;
      passes_m1_q <= reg_passes_m1;
      col_mask_q  <= reg_col_mask;
      for (int tile = 0; tile < TILES; tile++) begin
        live_q[tile] <= ~&reg_col_mask[MASK_W*tile +: MASK_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      thresh_q <= reg_thresh;
    end
  end

  // The tiles need the gate setting static while a job runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else if (state_q == IDLE) begin
      gate_en_q <= reg_gate_en;
    end
  end

  // ---------------------------------------------------------------------------
  // Rows, passes and shadow loads
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q       <= '0;
      pass_q      <= '0;
      row_zero_q  <= 1'b1;
      row_last_q  <= 1'b1;
      pass_zero_q <= 1'b1;
      pass_last_q <= 1'b1;
    end else if (start_now) begin
      row_q       <= '0;
      pass_q      <= '0;
      row_zero_q  <= 1'b1;
      row_last_q  <= reg_rows_m1 == '0;
      pass_zero_q <= 1'b1;
      pass_last_q <= reg_passes_m1 == '0;
    end else if (vector_done) begin
      if (row_last_q) begin
        row_q       <= '0;
        row_zero_q  <= 1'b1;
        row_last_q  <= rows_m1_q == '0;
        pass_q      <= pass_q + 1'b1;
        pass_zero_q <= 1'b0;
        pass_last_q <= (pass_q + 1'b1) == passes_m1_q;
      end else begin
        row_q      <= row_q + 1'b1;
        row_zero_q <= 1'b0;
        row_last_q <= (row_q + 1'b1) == rows_m1_q;
      end
    end
  end

  // Pass p loads slot FIRST_SLOT + p, one load ahead of its swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (start_now) begin
      slot_q <= reg_first_slot;
    end else if (load_issued) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_issued) begin
      load_age_q <= '0;
    end else if (load_age_q != 4'(L_LOAD-1)) begin
      load_age_q <= load_age_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain order
  // ---------------------------------------------------------------------------
  assign drain_issue = (state_q == DRAIN) && credit_ok;
  assign live_padded = 8'(live_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tile_q     <= '0;
      drain_row_q      <= '0;
      drain_row_last_q <= 1'b1;
    end else if (start_now) begin
      drain_tile_q     <= '0;
      drain_row_q      <= '0;
      drain_row_last_q <= reg_rows_m1 == '0;
    end else if (drain_issue) begin
      if (drain_row_last_q) begin
        drain_tile_q     <= drain_tile_q + 1'b1;
        drain_row_q      <= '0;
        drain_row_last_q <= rows_m1_q == '0;
      end else begin
        drain_row_q      <= drain_row_q + 1'b1;
        drain_row_last_q <= (drain_row_q + 1'b1) == rows_m1_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile wake
  // ---------------------------------------------------------------------------
  // Each source raises demand two cycles before its branch register drives
  // the tile, one cycle before for a weight beat that may move only while its
  // tile is awake, and three cycles before for a drain request that passes a
  // relay in the gather. The hold keeps the tile awake WAKE_HOLD cycles after
  // the latest of these.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_wake
    assign demand[tile] = (beat_present & live_q[tile])
                        | wl_demand[tile]
                        | (drain_issue & live_q[tile] & (drain_tile_q == 3'(tile)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_q[tile] <= '0;
        wake_q[tile] <= 1'b1;
      end else begin
        if (demand[tile]) begin
          hold_q[tile] <= HOLD_W'(WAKE_HOLD+2);
        end else if (hold_q[tile] != '0) begin
          hold_q[tile] <= hold_q[tile] - 1'b1;
        end
        wake_q[tile] <= demand[tile] | (hold_q[tile] != '0) | ~gate_en_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign busy        = state_q != IDLE;
  assign pending     = pending_q;
  assign draining    = (state_q == DRAIN) || (state_q == FINISH);
  assign rows_m1     = rows_m1_q;
  assign passes_m1   = passes_m1_q;
  assign thresh      = thresh_q;
  assign row         = row_q;
  assign pass_first  = pass_zero_q;
  assign pass_start  = row_zero_q;
  assign swap_ready  = load_age_q == 4'(L_LOAD-1);
  assign load_more   = ~pass_last_q;
  assign load_slot   = slot_q;
  assign drain_live  = live_padded[drain_tile_q];
  assign drain_tile  = drain_tile_q;
  assign drain_row   = drain_row_q;
  assign drain_last  = drain_end;
  assign tile_live   = live_q;
  assign col_mask    = col_mask_q;
  assign gate_en     = gate_en_q;
  assign wake        = wake_q;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_vectors_only_in_job : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    vector_done |-> (state_q == VECTORS) || (state_q == FLUSH));

  a_tiles_awake_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n |=> &wake);

  a_drain_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    drain_issue |-> drain_tile_q < 3'(TILES));

endmodule
