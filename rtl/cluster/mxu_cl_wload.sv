// =============================================================================
// mxu_cl_wload.sv  -  weight-load router with per-tile credits
// =============================================================================

module mxu_cl_wload
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_early_n,
  input  logic                                scan_en,
  input  logic                                gate_en,

  // Weight port
  input  logic                                wgt_valid,
  input  logic [WL_DATA_W-1:0]                wgt_data,
  input  logic [2:0]                          wgt_tile,
  input  logic [1:0]                          wgt_mem,
  input  logic [7:0]                          wgt_addr,
  output logic                                wgt_ready,

  // Job control
  input  logic [TILES-1:0]                    wake,
  output logic [TILES-1:0]                    demand,

  // Tile ports
  output logic [TILES-1:0]                    wl_valid,
  output logic [TILES-1:0][1:0]               wl_mem,
  output logic [TILES-1:0][7:0]               wl_addr,
  output logic [TILES-1:0][WL_DATA_W-1:0]     wl_data,
  input  logic [TILES-1:0]                    wl_credit
);

  localparam int BEAT_W   = WL_DATA_W + 8 + 2 + 3;
  localparam int CREDIT_W = $clog2(WL_DEPTH + 1);

  logic                       ready_q;
  logic                       main_valid_q;
  logic [BEAT_W-1:0]          main_q;
  logic                       skid_valid_q;
  logic [BEAT_W-1:0]          skid_q;
  logic [CREDIT_W-1:0]        hub_credit_q [TILES];
  logic [TILES-1:0]           hub_return_q;
  logic [TILES-1:0]           branch_return;
  logic [TILES-1:0]           branch_valid;

  logic                       accept;
  logic                       main_free;
  logic                       main_valid_d;
  logic                       skid_valid_d;
  logic [2:0]                 main_tile;
  logic [1:0]                 main_mem;
  logic [7:0]                 main_addr;
  logic [WL_DATA_W-1:0]       main_data;
  logic                       drop;
  logic [TILES-1:0]           target_open;
  logic                       move;
  logic [TILES-1:0]           send;
  logic                       main_enable;
  logic                       main_clk;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  assign accept       = wgt_valid & ready_q;
  assign main_free    = ~main_valid_q | move;
  assign main_valid_d = main_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_d = main_free ? 1'b0 : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
      ready_q      <= ~skid_valid_d;
    end
  end

  // The wide register loads through a clock gate, so wgt_valid drives one
  // gate enable rather than a flip-flop enable on every bit.
  assign main_enable = (main_free & (skid_valid_q | wgt_valid)) | ~rst_n;

  mxu_clock_gate u_cg_main (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : {wgt_tile, wgt_mem, wgt_addr, wgt_data};
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid_q) begin
      skid_q <= {wgt_tile, wgt_mem, wgt_addr, wgt_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Routing
  // ---------------------------------------------------------------------------
  // Beats to tiles 6 and 7 and to memory 3 are taken and dropped. A beat
  // moves only to an awake tile that has a credit, and the credits are
  // counted here beside the main register, so the decision uses hub flops
  // alone.
  assign {main_tile, main_mem, main_addr, main_data} = main_q;

  assign drop = (main_tile >= 3'(TILES)) || (main_mem == 2'd3);

  // The send decode drives the wires to the branches, so it leaves out the
  // tile range check of drop, which a tile number that matches never fails.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_open
    assign demand[tile]      = main_valid_q & (main_mem != 2'd3) & (main_tile == 3'(tile));
    assign target_open[tile] = wake[tile] & ((hub_credit_q[tile] != '0) | hub_return_q[tile]);
    assign send[tile]        = demand[tile] & target_open[tile];
  end

  assign move = (main_valid_q & drop) | (|send);

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Hub credits
  // ---------------------------------------------------------------------------
  // A credit comes back through credit_return_q beside its tile and then
  // hub_return_q here. It may be spent in the cycle in which it stands in
  // hub_return_q, so the extra register leaves the credit loop at six cycles.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_hub
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hub_return_q[tile] <= 1'b0;
        hub_credit_q[tile] <= CREDIT_W'(WL_DEPTH);
      end else begin
        hub_return_q[tile] <= branch_return[tile];
        if (send[tile] && !hub_return_q[tile]) begin
          hub_credit_q[tile] <= hub_credit_q[tile] - 1'b1;
        end else if (!send[tile] && hub_return_q[tile]) begin
          hub_credit_q[tile] <= hub_credit_q[tile] + 1'b1;
        end
      end
    end

    // Checks
    a_credit_never_negative : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      send[tile] |-> hub_credit_q[tile] != '0 || hub_return_q[tile]);

    a_credit_never_over : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      hub_return_q[tile] |-> hub_credit_q[tile] != CREDIT_W'(WL_DEPTH));

    // Each beat in the branch register and each credit on its way back holds
    // one queue entry of the tile besides those counted at the hub
    a_credits_within_depth : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      int'(hub_credit_q[tile]) + int'(hub_return_q[tile]) + int'(branch_return[tile])
        + int'(branch_valid[tile]) <= WL_DEPTH);
  end

  // ---------------------------------------------------------------------------
  // Branch registers
  // ---------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_branch
    logic                 branch_enable;
    logic                 branch_clk;
    logic                 valid_q;
    logic                 credit_return_q;
    logic [1:0]           mem_q;
    logic [7:0]           addr_q;
    logic [WL_DATA_W-1:0] data_q;

    assign branch_enable = send[tile] | ~gate_en | ~rst_n;

    mxu_clock_gate u_cg_branch (
      .clk         (clk),
      .enable      (branch_enable),
      .test_enable (scan_en),
      .gclk        (branch_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q         <= 1'b0;
        credit_return_q <= 1'b0;
      end else begin
        valid_q         <= send[tile];
        credit_return_q <= wl_credit[tile];
      end
    end

    always_ff @(posedge branch_clk) begin
      mem_q  <= main_mem;
      addr_q <= main_addr;
      data_q <= main_data;
    end

    assign wl_valid[tile]      = valid_q;
    assign wl_mem[tile]        = mem_q;
    assign wl_addr[tile]       = addr_q;
    assign wl_data[tile]       = data_q;
    assign branch_valid[tile]  = valid_q;
    assign branch_return[tile] = credit_return_q;
  end

  assign wgt_ready = ready_q;

  a_not_ready_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
    !rst_early_n |=> !wgt_ready);

endmodule
