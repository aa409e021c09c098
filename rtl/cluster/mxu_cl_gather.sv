// =============================================================================
// mxu_cl_gather.sv  -  drain requests, result stages and chains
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

  // Beats of tiles 0 and 2 pass two chain registers on their way to the
  // corner, those of the other tiles one. Requests to the other tiles pass a
  // relay register to make up the difference, so every beat reaches the
  // corner the same number of cycles after its request and the OR stays exact.
  localparam logic [TILES-1:0] RELAY_TILES = 6'b11_1010;

  // Token stages from the request hub to the corner cover the branch
  // register, RS_LAT cycles in the tile, the result stage and the first
  // chain register.
  localparam int TOKEN_STAGES = RS_LAT + 3;
  localparam int WORD_W       = RES_W / MASK_W;

  logic                       hub_valid_q;
  logic                       hub_live_q;
  logic [2:0]                 hub_tile_q;
  logic [ROW_W-1:0]           hub_row_q;
  logic                       hub_last_q;

  logic [TOKEN_STAGES-1:0]    token_valid_q;
  logic [TOKEN_STAGES-1:0]    token_last_q;
  logic [2:0]                 token_tile_q [TOKEN_STAGES];

  logic [TILES-1:0]           select_q;
  logic [TILES-1:0]           expected;

  logic                       chain_02_valid_q;
  logic                       chain_13_valid_q;
  logic                       chain_45_valid_q;
  logic [RES_W-1:0]           chain_02_q;
  logic [RES_W-1:0]           chain_13_q;
  logic [RES_W-1:0]           chain_45_q;
  logic                       chain_02_enable;
  logic                       chain_13_enable;
  logic                       chain_45_enable;
  logic                       chain_02_clk;
  logic                       chain_13_clk;
  logic                       chain_45_clk;

  logic                       corner_valid_q;
  logic                       corner_last_q;
  logic [MASK_W-1:0]          keep_q;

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
    logic             take;
    logic             send;
    logic [ROW_W-1:0] send_row;

    assign take = hub_live_q & (hub_tile_q == 3'(tile));

    if (RELAY_TILES[tile]) begin : g_relay
      logic             relay_q;
      logic [ROW_W-1:0] relay_row_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          relay_q <= 1'b0;
        end else begin
          relay_q <= take;
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          relay_row_q <= hub_row_q;
        end
      end

      assign send     = relay_q;
      assign send_row = relay_row_q;
    end else begin : g_direct
      assign send     = take;
      assign send_row = hub_row_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rs_req[tile] <= 1'b0;
      end else begin
        rs_req[tile] <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        rs_row[tile] <= send_row;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Corner token pipeline
  // ---------------------------------------------------------------------------
  // A token follows every request, live or not, so a fully masked tile's zero
  // beats come out in their place in the order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= '0;
      token_last_q  <= '0;
    end else begin
      token_valid_q <= {token_valid_q[TOKEN_STAGES-2:0], hub_valid_q};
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
  // Result selects
  // ---------------------------------------------------------------------------
  // The select runs on the ungated clock and clears in reset, so a stage that
  // holds an old or power-up value never reaches a chain. It follows the
  // tile's own request by RS_LAT + 1 cycles.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_select
    logic [RS_LAT-1:0] flight_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_q       <= '0;
        select_q[tile] <= 1'b0;
      end else begin
        flight_q       <= {flight_q[RS_LAT-2:0], rs_req[tile]};
        select_q[tile] <= flight_q[RS_LAT-1];
      end
    end

    assign expected[tile] = flight_q[RS_LAT-1];
  end

  // ---------------------------------------------------------------------------
  // Result stages
  // ---------------------------------------------------------------------------
  // Tiles 0 and 2, and tiles 1 and 3, face each other across the spine and
  // share one stage. Both tiles of a pair are requested directly or both
  // through a relay, so their beats never arrive in the same cycle, and only
  // one 256-bit bus leaves the pair. A stage loads in the cycle in which its
  // request says that a beat arrives, rather than on the tile's rs_valid, so
  // that no path runs from a tile's output into a clock gate or the select of
  // 256 multiplexers.
  localparam int STAGES = 4;
  localparam int STAGE_WEST [STAGES] = '{0, 1, 4, 5};
  localparam int STAGE_EAST [STAGES] = '{2, 3, 4, 5};

  logic [STAGES-1:0][RES_W-1:0] offer;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int WEST = STAGE_WEST[stage];
    localparam int EAST = STAGE_EAST[stage];

    logic             stage_enable;
    logic             stage_clk;
    logic [RES_W-1:0] data_q;

    assign stage_enable = expected[WEST] | expected[EAST] | ~gate_en | ~rst_n;

    mxu_clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= expected[WEST] ? rs_data[WEST] : rs_data[EAST];
    end

    assign offer[stage] = data_q & {RES_W{select_q[WEST] | select_q[EAST]}};
  end

  // ---------------------------------------------------------------------------
  // Chain valids
  // ---------------------------------------------------------------------------
  // Each chain register is masked by its own valid on the ungated clock, in
  // the same way as the stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_02_valid_q <= 1'b0;
      chain_13_valid_q <= 1'b0;
      chain_45_valid_q <= 1'b0;
    end else begin
      chain_02_valid_q <= select_q[0] | select_q[2];
      chain_13_valid_q <= chain_02_valid_q | select_q[1] | select_q[3];
      chain_45_valid_q <= select_q[4] | select_q[5];
    end
  end

  // ---------------------------------------------------------------------------
  // South chain
  // ---------------------------------------------------------------------------
  // Tiles 0 and 2
  assign chain_02_enable = select_q[0] | select_q[2] | ~gate_en | ~rst_n;

  mxu_clock_gate u_cg_chain_02 (
    .clk         (clk),
    .enable      (chain_02_enable),
    .test_enable (scan_en),
    .gclk        (chain_02_clk)
  );

  always_ff @(posedge chain_02_clk) begin
    chain_02_q <= offer[0];
  end

  // Tiles 1 and 3
  assign chain_13_enable = chain_02_valid_q | select_q[1] | select_q[3] | ~gate_en | ~rst_n;

  mxu_clock_gate u_cg_chain_13 (
    .clk         (clk),
    .enable      (chain_13_enable),
    .test_enable (scan_en),
    .gclk        (chain_13_clk)
  );

  always_ff @(posedge chain_13_clk) begin
    chain_13_q <= (chain_02_q & {RES_W{chain_02_valid_q}}) | offer[1];
  end

  // ---------------------------------------------------------------------------
  // North chain
  // ---------------------------------------------------------------------------
  // Tiles 5 and 4
  assign chain_45_enable = select_q[4] | select_q[5] | ~gate_en | ~rst_n;

  mxu_clock_gate u_cg_chain_45 (
    .clk         (clk),
    .enable      (chain_45_enable),
    .test_enable (scan_en),
    .gclk        (chain_45_clk)
  );

  always_ff @(posedge chain_45_clk) begin
    chain_45_q <= offer[2] | offer[3];
  end

  // ---------------------------------------------------------------------------
  // Corner
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid_q <= 1'b0;
      corner_last_q  <= 1'b0;
    end else begin
      corner_valid_q <= token_valid_q[TOKEN_STAGES-1];
      corner_last_q  <= token_last_q[TOKEN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid_q[TOKEN_STAGES-1]) begin
      keep_q <= ~mask_padded[MASK_W*token_tile +: MASK_W];
    end
  end

  // The FIFO entries are the register of the last hop
  assign merged = (chain_13_q & {RES_W{chain_13_valid_q}})
                | (chain_45_q & {RES_W{chain_45_valid_q}});

  for (genvar column = 0; column < MASK_W; column++) begin : g_keep
    assign keep_bits[WORD_W*column +: WORD_W] = {WORD_W{keep_q[column]}};
  end

  assign merge_valid = corner_valid_q;
  assign merge_last  = corner_last_q;
  assign merge_data  = merged & keep_bits;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A live tile's data arrives exactly RS_LAT cycles after its request
  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    a_data_with_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      select_q[tile] |-> $past(rs_valid[tile]));
  end

  // A tile returns a beat exactly when its request says so
  for (genvar tile = 0; tile < TILES; tile++) begin : g_check_expected
    a_beat_when_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      rs_valid[tile] == expected[tile]);
  end

  // Selects of relayed tiles are one cycle later than the others
  a_one_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0((select_q & RELAY_TILES) | ($past(select_q) & ~RELAY_TILES)));

  // Tiles that share a stage never return a beat in the same cycle
  a_one_beat_per_stage : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0({rs_valid[0], rs_valid[2]}) && $onehot0({rs_valid[1], rs_valid[3]}));

  a_one_source_south : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0({chain_02_valid_q, select_q[1], select_q[3]}));

  a_one_chain_at_corner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0({chain_13_valid_q, chain_45_valid_q}));

  a_chain_with_token : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (chain_13_valid_q | chain_45_valid_q) |-> corner_valid_q);

endmodule
