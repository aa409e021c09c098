// =============================================================================
// mxu_tile_outlier.sv  -  activation and weight outlier products
// =============================================================================

module mxu_tile_outlier #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                              clk,
  input  logic [1:0]                        pair_valid,
  input  logic [9:0]                        pair_lane,
  input  logic [15:0]                       pair_residual,
  input  logic                              first_c8,
  input  logic [127:0]                      dense_c7,
  input  logic [31:0][COLS-1:0][7:0]        weight,
  input  logic [3:0]                        entry_live,
  input  logic [3:0][4:0]                   entry_row,
  input  logic [3:0][2:0]                   entry_col,
  input  logic [3:0][7:0]                   entry_residual,
  output logic [1:0][COLS-1:0][15:0]        pair_product_c9,
  output logic [3:0][10:0]                  entry_product_c9,
  output logic [3:0][COLS-1:0]              entry_select_c9
);

  localparam int PAIRS   = mxu_pkg::PAIRS;
  localparam int ENTRIES = 4;
  localparam int DIGITS  = 4;

  // Radix-4 digit of a residual: one, two and negate
  typedef struct packed {
    logic negate;
    logic two;
    logic one;
  } digit_t;

  logic [1:0]                   pair_valid_c7;
  logic [1:0][4:0]              pair_lane_c7;
  logic [1:0][7:0]              pair_residual_c7;

  logic [1:0][COLS-1:0][7:0]    row_weight_c8;
  digit_t [1:0][DIGITS-1:0]     residual_c8;
  logic [3:0]                   entry_live_c8;
  logic [3:0][2:0]              entry_col_c8;
  logic [3:0][7:0]              entry_residual_c8;
  logic [3:0][3:0]              entry_dense_c8;

  // Digit of the bit triple (high, middle, low), worth -2 high + middle + low
  function automatic digit_t booth_digit(input logic [2:0] triple);
    digit_t digit;
    digit.negate = triple[2];
    digit.one    = triple[1] ^ triple[0];
    digit.two    = (triple == 3'b100) | (triple == 3'b011);
    return digit;
  endfunction

  // Digits of an INT8 value, lowest first
  function automatic digit_t [DIGITS-1:0] recode(input logic [7:0] value);
    digit_t [DIGITS-1:0] digits;
    digits[0] = booth_digit({value[1:0], 1'b0});
    for (int k = 1; k < DIGITS; k++) begin
      digits[k] = booth_digit(value[2*k+1 -: 3]);
    end
    return digits;
  endfunction

  // Product of a recoded residual and a full weight
  function automatic logic [15:0] digit_product(input digit_t [DIGITS-1:0] digits, input logic [7:0] weight_value);
    logic [15:0] sum;
    logic [9:0]  magnitude;
    sum = '0;
    for (int k = 0; k < DIGITS; k++) begin
      magnitude = ({10{digits[k].one}} & {{2{weight_value[7]}}, weight_value})
                | ({10{digits[k].two}} & {weight_value[7], weight_value, 1'b0});
      sum = sum
          + (16'($signed(magnitude ^ {10{digits[k].negate}})) << (2 * k))
          + (16'(digits[k].negate) << (2 * k));
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // c7: pairs of the beat
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pair_valid_c7    <= pair_valid;
    pair_lane_c7     <= pair_lane;
    pair_residual_c7 <= pair_residual;
  end

  // ---------------------------------------------------------------------------
  // c7: full-weight rows and list entries, sampled with the dense products
  // ---------------------------------------------------------------------------
  // The residuals are recoded into radix-4 digits here, where the cycle has
  // room, so that the products in c8 start from ready digits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      row_weight_c8[k] <= weight[pair_lane_c7[k]];
      residual_c8[k]   <= recode(pair_valid_c7[k] ? pair_residual_c7[k] : 8'd0);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_live_c8[e]     <= entry_live[e];
      entry_col_c8[e]      <= entry_col[e];
      entry_residual_c8[e] <= entry_residual[e];
      entry_dense_c8[e]    <= dense_c7[4*entry_row[e] +: 4];
    end
  end

  // ---------------------------------------------------------------------------
  // c8: products
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int c = 0; c < COLS; c++) begin
        pair_product_c9[k][c] <= digit_product(residual_c8[k], row_weight_c8[k][c]);
      end
    end
  end

  // Each entry adds to its own column in the merge, on a first beat only
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_product_c9[e] <= 11'($signed(entry_dense_c8[e]) * $signed(entry_residual_c8[e]));
      for (int c = 0; c < COLS; c++) begin
        entry_select_c9[e][c] <= first_c8 && entry_live_c8[e] && entry_col_c8[e] == 3'(c);
      end
    end
  end

endmodule
