// =============================================================================
// mxu_cl_outfifo.sv  -  result FIFO, drain credits and output register
// =============================================================================

module mxu_cl_outfifo
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,

  // Merge stage
  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [RES_W-1:0]     in_data,

  // Drain credits
  input  logic                 issue,
  output logic                 credit_ok,

  // Result port
  output logic                 res_valid,
  output logic [RES_W-1:0]     res_data,
  output logic                 res_last,
  input  logic                 res_ready,

  // Events
  output logic                 result_event,
  output logic                 last_event
);

  localparam int COUNT_W = $clog2(RES_DEPTH + 1);

  logic [RES_W-1:0]     entry_data_q [RES_DEPTH];
  logic [RES_DEPTH-1:0] entry_last_q;
  logic [RES_DEPTH-1:0] write_ptr_q;
  logic [RES_DEPTH-1:0] read_ptr_q;
  logic                 write_lap_q;
  logic                 read_lap_q;
  logic                 pop_q;
  logic [COUNT_W-1:0]   credit_q;

  logic                 out_valid_q;
  logic                 out_last_q;
  logic [RES_W-1:0]     out_data_q;
  logic                 result_event_q;
  logic                 last_event_q;

  logic                 empty;
  logic                 pop;
  logic [RES_W-1:0]     head_data;
  logic                 head_last;
  logic                 out_enable;
  logic                 out_clk;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Pointers are one-hot rings with a lap bit, so the read is a plain AND-OR
  // and the empty flag comes from flops alone.
  for (genvar entry = 0; entry < RES_DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && write_ptr_q[entry]) begin
        entry_data_q[entry] <= in_data;
        entry_last_q[entry] <= in_last;
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < RES_DEPTH; entry++) begin
      head_data = head_data | (entry_data_q[entry] & {RES_W{read_ptr_q[entry]}});
      head_last = head_last | (entry_last_q[entry] & read_ptr_q[entry]);
    end
  end

  assign empty = (write_ptr_q == read_ptr_q) && (write_lap_q == read_lap_q);
  assign pop   = (~out_valid_q | res_ready) & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= RES_DEPTH'(1);
      read_ptr_q  <= RES_DEPTH'(1);
      write_lap_q <= 1'b0;
      read_lap_q  <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr_q <= {write_ptr_q[RES_DEPTH-2:0], write_ptr_q[RES_DEPTH-1]};
        write_lap_q <= write_lap_q ^ write_ptr_q[RES_DEPTH-1];
      end
      if (pop) begin
        read_ptr_q <= {read_ptr_q[RES_DEPTH-2:0], read_ptr_q[RES_DEPTH-1]};
        read_lap_q <= read_lap_q ^ read_ptr_q[RES_DEPTH-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain credits
  // ---------------------------------------------------------------------------
  // One credit for each entry, taken at the request and returned the cycle
  // after the entry moves to the output register, so res_ready reaches only
  // the pointer and the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q    <= 1'b0;
      credit_q <= COUNT_W'(RES_DEPTH);
    end else begin
      pop_q <= pop;
      if (issue && !pop_q) begin
        credit_q <= credit_q - 1'b1;
      end else if (!issue && pop_q) begin
        credit_q <= credit_q + 1'b1;
      end
    end
  end

  assign credit_ok = credit_q != '0;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      out_valid_q <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
    end else if (res_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // res_ready reaches the wide output register through one gate enable
  assign out_enable = pop | ~rst_n;

  mxu_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= head_data;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_event_q <= 1'b0;
      last_event_q   <= 1'b0;
    end else begin
      result_event_q <= out_valid_q & res_ready;
      last_event_q   <= out_valid_q & res_ready & out_last_q;
    end
  end

  assign res_valid    = out_valid_q;
  assign res_data     = out_data_q;
  assign res_last     = out_last_q;
  assign result_event = result_event_q;
  assign last_event   = last_event_q;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_fifo_never_overflows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    in_valid |-> !((write_ptr_q == read_ptr_q) && (write_lap_q != read_lap_q)));

  a_credit_never_negative : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    issue |-> credit_q != '0);

  a_credit_never_over : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pop_q |-> credit_q != COUNT_W'(RES_DEPTH) || issue);

  a_no_result_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n |=> !res_valid);

endmodule
