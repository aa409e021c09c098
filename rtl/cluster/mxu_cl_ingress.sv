// =============================================================================
// mxu_cl_ingress.sv  -  activation skid buffer and vector count
// =============================================================================

module mxu_cl_ingress
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,

  // Activation port
  input  logic                 act_valid,
  input  logic [8*LANES-1:0]   act_data,
  output logic                 act_ready,

  // Job control
  input  logic                 open_start,
  input  logic [ROW_W-1:0]     rows_m1,
  input  logic [PASS_W-1:0]    passes_m1,
  output logic                 accept_done,

  // Splitter
  input  logic                 split_ready,
  output logic                 vec_valid,
  output logic [8*LANES-1:0]   vec_data,

  // Counter events
  output logic                 vector_event,
  output logic                 stall_event
);

  logic                 ready_q;
  logic                 phase_q;
  logic                 main_valid_q;
  logic [8*LANES-1:0]   main_data_q;
  logic                 skid_valid_q;
  logic [8*LANES-1:0]   skid_data_q;
  logic [ROW_W-1:0]     row_count_q;
  logic [PASS_W-1:0]    pass_count_q;
  logic                 row_last_q;
  logic                 pass_last_q;
  logic                 at_pass_start_q;
  logic [3:0]           pass_age_q;
  logic                 accept_done_q;
  logic                 vector_event_q;
  logic                 stall_event_q;

  logic                 accept;
  logic                 accept_last;
  logic                 main_free;
  logic                 main_valid_d;
  logic                 skid_valid_d;
  logic                 phase_d;
  logic                 hold_after_accept;
  logic                 hold_without_accept;
  logic                 hold_d;
  logic                 main_enable;
  logic                 main_clk;
  logic                 count_enable;
  logic                 count_clk;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  assign accept       = act_valid & ready_q;
  assign main_free    = ~main_valid_q | split_ready;
  assign main_valid_d = main_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_d = main_free ? 1'b0 : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  // The wide registers load through clock gates, so act_valid drives one
  // gate enable rather than 256 flip-flop enables.
  assign main_enable = (main_free & (skid_valid_q | act_valid)) | ~rst_n;

  mxu_clock_gate u_cg_main (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : act_data;
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid_q) begin
      skid_data_q <= act_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Vector phase
  // ---------------------------------------------------------------------------
  // The count is kept here so that act_ready never waits on job control,
  // and its compares are registered so that act_valid only selects.
  assign accept_last = row_last_q & pass_last_q;
  assign phase_d     = (phase_q | open_start) & ~(accept & accept_last);

  // A pass's first vector is taken no sooner than L_LOAD cycles after the
  // previous pass's first vector, whose beat started the shadow load. The
  // port then shows exactly the hold that a short pass needs, and the
  // compactor's own hold only acts behind vectors with extra beats.
  assign hold_after_accept   = row_last_q & ~pass_last_q & ((row_count_q == '0) | (pass_age_q < 4'(L_LOAD-1)));
  assign hold_without_accept = at_pass_start_q & (pass_age_q < 4'(L_LOAD-1));
  assign hold_d              = accept ? hold_after_accept : hold_without_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      phase_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      phase_q <= phase_d;
      ready_q <= phase_d & ~skid_valid_d & ~hold_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || open_start) begin
      at_pass_start_q <= 1'b0;
      pass_age_q      <= '0;
    end else begin
      if (accept) begin
        at_pass_start_q <= row_last_q & ~pass_last_q;
      end
      if (accept && (row_count_q == '0)) begin
        pass_age_q <= 4'd1;
      end else if (pass_age_q != 4'(L_LOAD-1)) begin
        pass_age_q <= pass_age_q + 1'b1;
      end
    end
  end

  assign count_enable = accept | open_start | ~rst_n;

  mxu_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || open_start) begin
      row_count_q  <= '0;
      pass_count_q <= '0;
      row_last_q   <= rows_m1 == '0;
      pass_last_q  <= passes_m1 == '0;
    end else begin
      if (row_last_q) begin
        row_count_q  <= '0;
        pass_count_q <= pass_count_q + 1'b1;
        row_last_q   <= rows_m1 == '0;
        pass_last_q  <= (pass_count_q + 1'b1) == passes_m1;
      end else begin
        row_count_q <= row_count_q + 1'b1;
        row_last_q  <= (row_count_q + 1'b1) == rows_m1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_done_q  <= 1'b0;
      vector_event_q <= 1'b0;
      stall_event_q  <= 1'b0;
    end else begin
      accept_done_q  <= accept & accept_last;
      vector_event_q <= accept;
      stall_event_q  <= act_valid & ~ready_q & phase_q;
    end
  end

  assign act_ready    = ready_q;
  assign vec_valid    = main_valid_q;
  assign vec_data     = main_data_q;
  assign accept_done  = accept_done_q;
  assign vector_event = vector_event_q;
  assign stall_event  = stall_event_q;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_no_accept_outside_phase : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    accept |-> phase_q);

  a_skid_only_when_main_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    skid_valid_q |-> main_valid_q);

  a_not_ready_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
    !rst_early_n |=> !act_ready);

endmodule
