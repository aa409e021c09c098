// =============================================================================
// mxu_tile_dense.sv  -  INT4 dense products and column reductions
// =============================================================================

module mxu_tile_dense #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                              clk,
  input  logic [127:0]                      beat_dense,
  input  logic [31:0][COLS-1:0][7:0]        weight,
  input  logic [31:0][COLS-1:0]             weight_in_range,
  output logic [127:0]                      dense_c7,
  output logic [COLS-1:0][12:0]             dense_sum_c9
);

  localparam int LANES       = mxu_pkg::LANES;
  localparam int GROUP_LANES = 3;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [LANES-1:0][COLS-1:0][3:0]   dense_weight;
  logic signed [8:0]                 partial_next [COLS][GROUPS];
  logic [COLS-1:0][GROUPS-1:0][8:0]  partial_c8;
  logic signed [12:0]                column_next [COLS];

  // Dense weight of a stored INT8 weight
  function automatic logic [3:0] clamp_weight(input logic sign, input logic [3:0] low_bits, input logic in_range);
    return in_range ? low_bits : {sign, {3{~sign}}};
  endfunction

  // ---------------------------------------------------------------------------
  // c7: products and group sums
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    dense_c7 <= beat_dense;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLS; c++) begin
        dense_weight[l][c] = clamp_weight(weight[l][c][7], weight[l][c][3:0], weight_in_range[l][c]);
      end
    end
  end

  // Three lanes a group keep the products and their sum inside one cycle
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_next[c][g] = '0;
        for (int l = g * GROUP_LANES; l < (g + 1) * GROUP_LANES && l < LANES; l++) begin
          partial_next[c][g] = partial_next[c][g] + 9'($signed(dense_c7[4*l +: 4]) * $signed(dense_weight[l][c]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_c8[c][g] <= partial_next[c][g];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // c8: column trees
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      column_next[c] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        column_next[c] = column_next[c] + 13'($signed(partial_c8[c][g]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      dense_sum_c9[c] <= column_next[c];
    end
  end

endmodule
