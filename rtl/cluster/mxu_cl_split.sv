// =============================================================================
// mxu_cl_split.sv  -  lane clamp, residual and outlier flag
// =============================================================================

module mxu_cl_split
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Ingress
  input  logic                 in_valid,
  input  logic [8*LANES-1:0]   in_data,
  output logic                 in_ready,

  // Thresholds of the running job, lane l in bits 3l+2:3l
  input  logic [3*LANES-1:0]   thresh,

  // Compactor
  input  logic                 pop,
  input  logic                 step,
  input  logic [LANES-1:0]     step_flags,
  output logic                 split_valid,
  output logic [DENSE_W-1:0]   split_dense,
  output logic [8*LANES-1:0]   split_resid,
  output logic [LANES-1:0]     split_flags,
  output logic                 split_few
);

  logic                 valid_q;
  logic [DENSE_W-1:0]   dense_q;
  logic [8*LANES-1:0]   resid_q;
  logic [LANES-1:0]     flags_q;
  logic                 few_q;

  logic [DENSE_W-1:0]   dense_d;
  logic [8*LANES-1:0]   resid_d;
  logic [LANES-1:0]     flags_d;
  logic [1:0]           group_count [GROUPS];
  logic [3:0]           group_sum;
  logic                 few_d;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [7:0] x;
    logic signed [7:0] upper;
    logic signed [7:0] lower;
    logic              high;
    logic              low;
    logic signed [7:0] resid_high;
    logic signed [7:0] resid_low;

    // Clamp bounds t and -t-1
    assign x     = in_data[8*lane +: 8];
    assign upper = {5'b00000, thresh[3*lane +: 3]};
    assign lower = ~upper;
    assign high  = x > upper;
    assign low   = x < lower;

    // Both residuals are formed at once to keep the adders off the compare path
    assign resid_high = x - upper;
    assign resid_low  = x - lower;

    assign dense_d[4*lane +: 4] = high ? upper[3:0] : (low ? lower[3:0] : x[3:0]);
    assign resid_d[8*lane +: 8] = high ? resid_high : (low ? resid_low : 8'sd0);
    assign flags_d[lane]        = high | low;
  end

  // ---------------------------------------------------------------------------
  // At most two outliers
  // ---------------------------------------------------------------------------
  // The compactor needs only this flag for a vector's first beat, so each
  // group of lanes counts up to three and no more.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      group_count[group] = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (flags_d[GROUP_LANES*group+lane] && (group_count[group] != 2'd3)) begin
          group_count[group] = group_count[group] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    group_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_sum = group_sum + 4'(group_count[group]);
    end
  end

  assign few_d = group_sum <= 4'(PAIRS);

  // ---------------------------------------------------------------------------
  // Split register
  // ---------------------------------------------------------------------------
  // The compactor clears the outliers that each beat has taken.
  assign in_ready = ~valid_q | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (in_ready) begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      dense_q <= dense_d;
      resid_q <= resid_d;
      few_q   <= few_d;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      flags_q <= flags_d;
    end else if (step) begin
      flags_q <= step_flags;
    end
  end

  assign split_valid = valid_q;
  assign split_dense = dense_q;
  assign split_resid = resid_q;
  assign split_flags = flags_q;
  assign split_few   = few_q;

endmodule
