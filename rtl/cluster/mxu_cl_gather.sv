// =============================================================================
// mxu_cl_gather.sv  -  drain requests, result stages and merge
// =============================================================================

module mxu_cl_gather
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                gate_en,
  input  logic [MASK_W*TILES-1:0]             col_mask,

  // Job control
  input  logic                                drain_issue,
  input  logic                                drain_live,
  input  logic [2:0]                          drain_tile,
  input  logic [ROW_W-1:0]                    drain_row,
  input  logic                                drain_last,

  // Tile ports
  output logic [TILES-1:0]                    rs_req,
  output logic [TILES-1:0][ROW_W-1:0]         rs_row,
  input  logic [TILES-1:0]                    rs_valid,
  input  logic [TILES-1:0][RES_W-1:0]         rs_data,

  // Output FIFO
  output logic                                merge_valid,
  output logic                                merge_last,
  output logic [RES_W-1:0]                    merge_data
);

  // Token stages from the request hub to the select stage cover the branch
  // register, RS_LAT cycles in the tile and the result stage.
  localparam int TOKEN_STAGES = 1 + RS_LAT;
  localparam int WORD_W       = RES_W / MASK_W;

  logic                       hub_valid_q;
  logic                       hub_live_q;
  logic [2:0]                 hub_tile_q;
  logic [ROW_W-1:0]           hub_row_q;
  logic                       hub_last_q;

  logic [TOKEN_STAGES-1:0]    token_valid_q;
  logic [TOKEN_STAGES-1:0]    token_live_q;
  logic [TOKEN_STAGES-1:0]    token_last_q;
  logic [2:0]                 token_tile_q [TOKEN_STAGES];

  logic [TILES-1:0][RES_W-1:0] stage_q;
  logic [TILES-1:0]           select_q;
  logic [MASK_W-1:0]          keep_q;
  logic                       select_valid_q;
  logic                       select_last_q;

  logic                       merge_valid_q;
  logic                       merge_last_q;
  logic [RES_W-1:0]           merge_q;

  logic [2:0]                 token_tile;
  logic [MASK_W*8-1:0]        mask_padded;
  logic [RES_W-1:0]           merged;
  logic [RES_W-1:0]           keep_bits;

  // ---------------------------------------------------------------------------
  // Request hub
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid_q <= 1'b0;
      hub_live_q  <= 1'b0;
      hub_last_q  <= 1'b0;
    end else begin
      hub_valid_q <= drain_issue;
      hub_live_q  <= drain_issue & drain_live;
      hub_last_q  <= drain_issue & drain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      hub_tile_q <= drain_tile;
      hub_row_q  <= drain_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Request branches
  // ---------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_request
    logic take;

    assign take = hub_live_q & (hub_tile_q == 3'(tile));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rs_req[tile] <= 1'b0;
      end else begin
        rs_req[tile] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        rs_row[tile] <= hub_row_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Token pipeline
  // ---------------------------------------------------------------------------
  // A token follows every request, live or not, so a fully masked tile's zero
  // beats come out in their place in the order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= '0;
      token_live_q  <= '0;
      token_last_q  <= '0;
    end else begin
      token_valid_q <= {token_valid_q[TOKEN_STAGES-2:0], hub_valid_q};
      token_live_q  <= {token_live_q[TOKEN_STAGES-2:0], hub_live_q};
      token_last_q  <= {token_last_q[TOKEN_STAGES-2:0], hub_last_q};
    end
  end

  always_ff @(posedge clk) begin
    token_tile_q[0] <= hub_tile_q;
    for (int stage = 1; stage < TOKEN_STAGES; stage++) begin
      token_tile_q[stage] <= token_tile_q[stage-1];
    end
  end

  assign token_tile  = token_tile_q[TOKEN_STAGES-1];
  assign mask_padded = (MASK_W*8)'(col_mask);

  // ---------------------------------------------------------------------------
  // Result stages
  // ---------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_stage
    logic             stage_enable;
    logic             stage_clk;
    logic [RES_W-1:0] data_q;

    assign stage_enable = rs_valid[tile] | ~gate_en | ~rst_n;

    mxu_clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= rs_data[tile];
    end

    assign stage_q[tile] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Select and merge
  // ---------------------------------------------------------------------------
  // The select runs on the ungated clock and clears in reset, so a stage
  // that holds an old or power-up value never reaches the merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q       <= '0;
      select_valid_q <= 1'b0;
      select_last_q  <= 1'b0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        select_q[tile] <= token_live_q[TOKEN_STAGES-1] & (token_tile == 3'(tile));
      end
      select_valid_q <= token_valid_q[TOKEN_STAGES-1];
      select_last_q  <= token_last_q[TOKEN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid_q[TOKEN_STAGES-1]) begin
      keep_q <= ~mask_padded[MASK_W*token_tile +: MASK_W];
    end
  end

  always_comb begin
    merged = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      merged = merged | (stage_q[tile] & {RES_W{select_q[tile]}});
    end
  end

  for (genvar column = 0; column < MASK_W; column++) begin : g_keep
    assign keep_bits[WORD_W*column +: WORD_W] = {WORD_W{keep_q[column]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_last_q  <= 1'b0;
    end else begin
      merge_valid_q <= select_valid_q;
      merge_last_q  <= select_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      merge_q <= merged & keep_bits;
    end
  end

  assign merge_valid = merge_valid_q;
  assign merge_last  = merge_last_q;
  assign merge_data  = merge_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A live tile's data arrives exactly RS_LAT cycles after its request
  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    a_data_with_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      select_q[tile] |-> $past(rs_valid[tile]));
  end

  a_one_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(select_q));

endmodule
