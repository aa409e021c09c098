// =============================================================================
// mxu_tile_accum.sv  -  accumulator banks with read-modify-write forwarding
// =============================================================================

module mxu_tile_accum #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       read_valid,
  input  logic [12:10]               valid_stage,
  input  logic [9:8]                 overwrite_stage,
  input  logic [12:8][6:0]           row_stage,
  input  logic [COLS-1:0][16:0]      merge_c10,
  input  logic [7:0]                 column_mask,
  input  logic                       drain_request,
  input  logic [6:0]                 drain_row,
  output logic [COLS-1:0][31:0]      read_data
);

  localparam int BANKS = (COLS + 1) / 2;

  logic [2*BANKS-1:0]           column_live;
  logic [BANKS-1:0]             bank_live;
  logic                         accumulate_read;
  logic [6:0]                   read_row;
  logic [BANKS-1:0]             bank_ren;
  logic [BANKS-1:0]             bank_wen;
  logic [BANKS-1:0][63:0]       bank_rdata;
  logic [BANKS-1:0][63:0]       bank_wdata;
  logic [BANKS-1:0][63:0]       bank_wmask;
  logic [2*BANKS-1:0][31:0]     write_word;

  logic [3:1]                   match;
  logic                         use_read_c10;
  logic [3:1]                   forward_c10;
  logic [COLS-1:0][31:0]        read_c10;
  logic [COLS-1:0][31:0]        sum_c11;
  logic [COLS-1:0][31:0]        sum_c12;
  logic [COLS-1:0][31:0]        sum_c13;
  logic [COLS-1:0][31:0]        old_value;

  // ---------------------------------------------------------------------------
  // Live columns
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < 2 * BANKS; c++) begin
      column_live[c] = (c < COLS) && !column_mask[c];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_live[b] = column_live[2*b] | column_live[2*b+1];
    end
  end

  // ---------------------------------------------------------------------------
  // c8: read issue
  // ---------------------------------------------------------------------------
  // A first beat of pass 0 needs no old value. The drain owns the read port
  // only after the last write, which the top guarantees.
  assign accumulate_read = read_valid & ~overwrite_stage[8];
  assign read_row        = drain_request ? drain_row : row_stage[8];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ren[b] = ((accumulate_read & bank_live[b]) | drain_request) & ~reset;
      bank_wen[b] = valid_stage[11] & bank_live[b] & ~reset;
    end
  end

  // ---------------------------------------------------------------------------
  // c9: read data and forwarding choice
  // ---------------------------------------------------------------------------
  // A beat that follows another to the same row by one, two or three cycles
  // reads the bank before that write lands. Its old value is taken from the
  // later sums instead, and the nearest of them already holds the others.
  always_comb begin
    match[1] = valid_stage[10] && row_stage[10] == row_stage[9];
    match[2] = valid_stage[11] && row_stage[11] == row_stage[9];
    match[3] = valid_stage[12] && row_stage[12] == row_stage[9];
  end

  always_ff @(posedge clk) begin
    use_read_c10   <= ~overwrite_stage[9] & ~(|match);
    forward_c10[1] <= ~overwrite_stage[9] & match[1];
    forward_c10[2] <= ~overwrite_stage[9] & ~match[1] & match[2];
    forward_c10[3] <= ~overwrite_stage[9] & ~match[1] & ~match[2] & match[3];
    read_c10       <= read_data;
  end

  // ---------------------------------------------------------------------------
  // c10: add
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      old_value[c] = ({32{use_read_c10}} & read_c10[c])
                   | ({32{forward_c10[1]}} & sum_c11[c])
                   | ({32{forward_c10[2]}} & sum_c12[c])
                   | ({32{forward_c10[3]}} & sum_c13[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      sum_c11[c] <= old_value[c] + 32'($signed(merge_c10[c]));
    end
    sum_c12 <= sum_c11;
    sum_c13 <= sum_c12;
  end

  // ---------------------------------------------------------------------------
  // c11: write
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 2 * BANKS; c++) begin : g_write_word
    if (c < COLS) begin : g_live
      assign write_word[c] = sum_c11[c];
    end else begin : g_absent
      assign write_word[c] = '0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[b] = {write_word[2*b+1], write_word[2*b]};
      bank_wmask[b] = {{32{column_live[2*b+1]}}, {32{column_live[2*b]}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mxu_regfile_128x64 u_bank (
      .clk   (clk),
      .ren   (bank_ren[b]),
      .raddr (read_row),
      .rdata (bank_rdata[b]),
      .wen   (bank_wen[b]),
      .waddr (row_stage[11]),
      .wdata (bank_wdata[b]),
      .wmask (bank_wmask[b])
    );
  end

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      read_data[c] = bank_rdata[c/2][32*(c%2) +: 32];
    end
  end

endmodule
