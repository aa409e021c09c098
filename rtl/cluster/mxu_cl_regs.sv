// =============================================================================
// mxu_cl_regs.sv  -  register file, counters and APB request execution
// =============================================================================

module mxu_cl_regs
  import mxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Access from the APB side, held while the request is high
  input  logic                       apb_req,
  input  logic [11:0]                apb_addr,
  input  logic                       apb_write,
  input  logic [31:0]                apb_wdata,
  output logic                       core_ack,
  output logic [31:0]                core_rdata,
  output logic                       core_error,

  // Settings
  output logic                       start,
  output logic                       gate_en,
  output logic [ROW_W-1:0]           rows_m1,
  output logic [PASS_W-1:0]          passes_m1,
  output logic [SLOT_W-1:0]          first_slot,
  output logic [3*LANES-1:0]         thresh,
  output logic [MASK_W*TILES-1:0]    col_mask,

  // Status
  input  logic                       busy,
  input  logic                       pending,
  input  logic                       draining,

  // Counter events
  input  logic                       vector_event,
  input  logic                       beat_event,
  input  logic [PAIRS-1:0]           beat_outliers,
  input  logic                       stall_event,
  input  logic                       result_event
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_JOB          = 12'h00C;
  localparam logic [11:0] ADDR_THRESH0      = 12'h010;
  localparam logic [11:0] ADDR_THRESH1      = 12'h014;
  localparam logic [11:0] ADDR_THRESH2      = 12'h018;
  localparam logic [11:0] ADDR_THRESH3      = 12'h01C;
  localparam logic [11:0] ADDR_COLMASK0     = 12'h020;
  localparam logic [11:0] ADDR_COLMASK1     = 12'h024;
  localparam logic [11:0] ADDR_CNT_VECTORS  = 12'h040;
  localparam logic [11:0] ADDR_CNT_BEATS    = 12'h044;
  localparam logic [11:0] ADDR_CNT_OUTLIERS = 12'h048;
  localparam logic [11:0] ADDR_CNT_STALLS   = 12'h04C;
  localparam logic [11:0] ADDR_CNT_RESULTS  = 12'h050;

  localparam logic [31:0] ID_VALUE          = 32'h4D58_5501;
  localparam int          LANES_PER_REG     = 8;

  logic                       req_sync;
  logic                       armed_q;
  logic                       ack_q;
  logic                       busy_q;
  logic [11:0]                addr_q;
  logic                       write_q;
  logic [31:0]                wdata_q;
  logic [31:0]                rdata_q;
  logic                       error_q;

  logic                       start_q;
  logic                       clear_q;
  logic                       gate_en_q;
  logic [ROW_W-1:0]           rows_m1_q;
  logic [PASS_W-1:0]          passes_m1_q;
  logic [SLOT_W-1:0]          first_slot_q;
  logic [3*LANES-1:0]         thresh_q;
  logic [MASK_W*TILES-1:0]    col_mask_q;

  logic                       vector_event_q;
  logic                       beat_event_q;
  logic [PAIRS-1:0]           beat_outliers_q;
  logic [LANE_W:0]            outlier_amount;
  logic                       stall_event_q;
  logic                       result_event_q;
  logic [31:0]                cnt_vectors;
  logic [31:0]                cnt_beats;
  logic [31:0]                cnt_outliers;
  logic [31:0]                cnt_stalls;
  logic [31:0]                cnt_results;

  logic                       take;
  logic                       write_now;
  logic [31:0]                read_value;
  logic                       known;
  logic [31:0]                thresh_word [4];

  // ---------------------------------------------------------------------------
  // Request execution
  // ---------------------------------------------------------------------------
  mxu_sync2 u_sync_req (
    .clk (clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // After a reset the core executes nothing until it has seen the request
  // low, so a request that was open across the reset is never replayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  // The command is copied in the cycle after the synchronizer shows the
  // request, then executed and acknowledged.
  assign take = armed_q & req_sync & ~ack_q & ~busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ack_q  <= 1'b0;
    end else begin
      busy_q <= take;
      if (busy_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q  <= apb_addr;
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  assign write_now = busy_q & write_q;

  // ---------------------------------------------------------------------------
  // Read decode
  // ---------------------------------------------------------------------------
  for (genvar word = 0; word < 4; word++) begin : g_thresh_word
    for (genvar lane = 0; lane < LANES_PER_REG; lane++) begin : g_lane
      assign thresh_word[word][4*lane +: 4] = {1'b0, thresh_q[3*(LANES_PER_REG*word+lane) +: 3]};
    end
  end

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    case (addr_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {23'd0, gate_en_q, 8'd0};
      ADDR_STATUS:       read_value = {29'd0, draining, pending, busy};
      ADDR_JOB:          read_value = {11'd0, first_slot_q, 3'd0, passes_m1_q, 1'b0, rows_m1_q};
      ADDR_THRESH0:      read_value = thresh_word[0];
      ADDR_THRESH1:      read_value = thresh_word[1];
      ADDR_THRESH2:      read_value = thresh_word[2];
      ADDR_THRESH3:      read_value = thresh_word[3];
      ADDR_COLMASK0:     read_value = col_mask_q[31:0];
      ADDR_COLMASK1:     read_value = {16'd0, col_mask_q[47:32]};
      ADDR_CNT_VECTORS:  read_value = cnt_vectors;
      ADDR_CNT_BEATS:    read_value = cnt_beats;
      ADDR_CNT_OUTLIERS: read_value = cnt_outliers;
      ADDR_CNT_STALLS:   read_value = cnt_stalls;
      ADDR_CNT_RESULTS:  read_value = cnt_results;
      default:           known      = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      rdata_q <= write_q ? 32'd0 : read_value;
      error_q <= ~known;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      clear_q      <= 1'b0;
      gate_en_q    <= 1'b1;
      rows_m1_q    <= '0;
      passes_m1_q  <= '0;
      first_slot_q <= '0;
      thresh_q     <= {LANES{3'd7}};
      col_mask_q   <= '0;
    end else begin
      start_q <= write_now & (addr_q == ADDR_CTRL) & wdata_q[0];
      clear_q <= write_now & (addr_q == ADDR_CTRL) & wdata_q[1];
      if (write_now) begin
        case (addr_q)
          ADDR_CTRL: begin
            gate_en_q <= wdata_q[8];
          end
          ADDR_JOB: begin
            rows_m1_q    <= wdata_q[6:0];
            passes_m1_q  <= wdata_q[12:8];
            first_slot_q <= wdata_q[20:16];
          end
          // Each word is written at a constant offset. A part-select at an
          // offset computed from the address is read by the mutation flow's
          // netlist simulation as a negative offset, which the simulator
          // evaluates wrongly, leaving every lane but the first at zero.
          ADDR_THRESH0, ADDR_THRESH1, ADDR_THRESH2, ADDR_THRESH3: begin
            for (int word = 0; word < 4; word++) begin
              if (addr_q[3:2] == word[1:0]) begin
                for (int lane = 0; lane < LANES_PER_REG; lane++) begin
                  thresh_q[3*(LANES_PER_REG*word+lane) +: 3] <= wdata_q[4*lane +: 3];
                end
              end
            end
          end
          ADDR_COLMASK0: begin
            col_mask_q[31:0] <= wdata_q;
          end
          ADDR_COLMASK1: begin
            col_mask_q[47:32] <= wdata_q[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Events arrive through one register so the sources may sit far away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_event_q     <= 1'b0;
      beat_event_q       <= 1'b0;
      beat_outliers_q    <= '0;
      stall_event_q      <= 1'b0;
      result_event_q     <= 1'b0;
    end else begin
      vector_event_q     <= vector_event;
      beat_event_q       <= beat_event;
      beat_outliers_q    <= beat_outliers;
      stall_event_q      <= stall_event;
      result_event_q     <= result_event;
    end
  end

  // Every outlier lane leaves in exactly one pair of one beat
  assign outlier_amount = (LANE_W+1)'(beat_outliers_q[0]) + (LANE_W+1)'(beat_outliers_q[1]);

  mxu_cl_counter u_cnt_vectors (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_q),
    .enable (vector_event_q),
    .amount ((LANE_W+1)'(1)),
    .count  (cnt_vectors)
  );

  mxu_cl_counter u_cnt_beats (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_q),
    .enable (beat_event_q),
    .amount ((LANE_W+1)'(1)),
    .count  (cnt_beats)
  );

  mxu_cl_counter u_cnt_outliers (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_q),
    .enable (beat_event_q),
    .amount (outlier_amount),
    .count  (cnt_outliers)
  );

  mxu_cl_counter u_cnt_stalls (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_q),
    .enable (stall_event_q),
    .amount ((LANE_W+1)'(1)),
    .count  (cnt_stalls)
  );

  mxu_cl_counter u_cnt_results (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_q),
    .enable (result_event_q),
    .amount ((LANE_W+1)'(1)),
    .count  (cnt_results)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;
  assign core_error = error_q;
  assign start      = start_q;
  assign gate_en    = gate_en_q;
  assign rows_m1    = rows_m1_q;
  assign passes_m1  = passes_m1_q;
  assign first_slot = first_slot_q;
  assign thresh     = thresh_q;
  assign col_mask   = col_mask_q;

endmodule
