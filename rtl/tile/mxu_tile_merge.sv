// =============================================================================
// mxu_tile_merge.sv  -  per-column sum of the three product sets
// =============================================================================

module mxu_tile_merge #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                       clk,
  input  logic                       first_c9,
  input  logic [COLS-1:0][12:0]      dense_sum_c9,
  input  logic [1:0][COLS-1:0][15:0] pair_product_c9,
  input  logic [3:0][10:0]           entry_product_c9,
  input  logic [3:0][COLS-1:0]       entry_select_c9,
  output logic [COLS-1:0][16:0]      merge_c10
);

  localparam int ENTRIES = 4;

  logic [COLS-1:0][16:0]        dense_term;
  logic [COLS-1:0][3:0][16:0]   entry_term;
  logic [COLS-1:0][16:0]        column_next;

  // Dense and weight-outlier sets count on the first beat only. The entry
  // selects already carry that condition.
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      dense_term[c] = {17{first_c9}} & 17'($signed(dense_sum_c9[c]));
      for (int e = 0; e < ENTRIES; e++) begin
        entry_term[c][e] = {17{entry_select_c9[e][c]}} & 17'($signed(entry_product_c9[e]));
      end
      column_next[c] = dense_term[c]
                     + entry_term[c][0]
                     + entry_term[c][1]
                     + entry_term[c][2]
                     + entry_term[c][3]
                     + 17'($signed(pair_product_c9[0][c]))
                     + 17'($signed(pair_product_c9[1][c]));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      merge_c10[c] <= column_next[c];
    end
  end

endmodule
