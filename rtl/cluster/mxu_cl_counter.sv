// =============================================================================
// mxu_cl_counter.sv  -  32-bit event counter built in two halves
// =============================================================================

module mxu_cl_counter
  import mxu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            enable,
  input  logic [LANE_W:0] amount,
  output logic [31:0]     count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic [16:0] low_sum;

  // The upper half's increment is formed beside the lower half's sum, so
  // the carry only selects between them.
  assign low_sum = {1'b0, low_q} + 17'(amount);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q  <= '0;
      high_q <= '0;
    end else if (enable) begin
      low_q <= low_sum[15:0];
      if (low_sum[16]) begin
        high_q <= high_q + 1'b1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
