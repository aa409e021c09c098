// =============================================================================
// mxu_cl_bcast.sv  -  broadcast hub and per-tile branch registers
// =============================================================================

module mxu_cl_bcast
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                gate_en,
  input  logic [TILES-1:0]                    tile_live,

  // Beat register
  input  logic                                beat_valid,
  input  logic                                beat_first,
  input  logic                                beat_overwrite,
  input  logic [ROW_W-1:0]                    beat_row,
  input  logic [DENSE_W-1:0]                  beat_dense,
  input  logic [PAIRS-1:0]                    beat_out_valid,
  input  logic [PAIRS*LANE_W-1:0]             beat_out_lane,
  input  logic [PAIRS*8-1:0]                  beat_out_value,
  input  logic                                beat_swap,
  input  logic                                beat_load,
  input  logic [SLOT_W-1:0]                   beat_slot,

  // Tile ports
  output logic [TILES-1:0]                    bc_valid,
  output logic [TILES-1:0]                    bc_first,
  output logic [TILES-1:0]                    bc_overwrite,
  output logic [TILES-1:0][ROW_W-1:0]         bc_row,
  output logic [TILES-1:0][DENSE_W-1:0]       bc_dense,
  output logic [TILES-1:0][PAIRS-1:0]         bc_out_valid,
  output logic [TILES-1:0][PAIRS*LANE_W-1:0]  bc_out_lane,
  output logic [TILES-1:0][PAIRS*8-1:0]       bc_out_value,
  output logic [TILES-1:0]                    bc_swap,
  output logic [TILES-1:0]                    bc_load,
  output logic [TILES-1:0][SLOT_W-1:0]        bc_slot
);

  logic                       hub_valid_q;
  logic                       hub_first_q;
  logic                       hub_overwrite_q;
  logic [PAIRS-1:0]           hub_out_valid_q;
  logic                       hub_swap_q;
  logic                       hub_load_q;
  logic [ROW_W-1:0]           hub_row_q;
  logic [DENSE_W-1:0]         hub_dense_q;
  logic [PAIRS*LANE_W-1:0]    hub_out_lane_q;
  logic [PAIRS*8-1:0]         hub_out_value_q;
  logic [SLOT_W-1:0]          hub_slot_q;

  logic                       hub_enable;
  logic                       hub_clk;
  logic                       hub_present;

  // ---------------------------------------------------------------------------
  // Hub register
  // ---------------------------------------------------------------------------
  // Every gate opens while reset is asserted, and stays open while gating is
  // turned off.
  assign hub_enable = beat_valid | beat_load | ~gate_en | ~rst_n;

  mxu_clock_gate u_cg_hub (
    .clk         (clk),
    .enable      (hub_enable),
    .test_enable (scan_en),
    .gclk        (hub_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid_q     <= 1'b0;
      hub_first_q     <= 1'b0;
      hub_overwrite_q <= 1'b0;
      hub_out_valid_q <= '0;
      hub_swap_q      <= 1'b0;
      hub_load_q      <= 1'b0;
    end else begin
      hub_valid_q     <= beat_valid;
      hub_first_q     <= beat_first;
      hub_overwrite_q <= beat_overwrite;
      hub_out_valid_q <= beat_out_valid;
      hub_swap_q      <= beat_swap;
      hub_load_q      <= beat_load;
    end
  end

  always_ff @(posedge hub_clk) begin
    hub_row_q       <= beat_row;
    hub_dense_q     <= beat_dense;
    hub_out_lane_q  <= beat_out_lane;
    hub_out_value_q <= beat_out_value;
    hub_slot_q      <= beat_slot;
  end

  assign hub_present = hub_valid_q | hub_load_q;

  // ---------------------------------------------------------------------------
  // Branch registers
  // ---------------------------------------------------------------------------
  // A fully masked tile's branch keeps its clock stopped for the whole job.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_branch
    logic                    branch_enable;
    logic                    branch_clk;
    logic [ROW_W-1:0]        row_q;
    logic [DENSE_W-1:0]      dense_q;
    logic [PAIRS*LANE_W-1:0] out_lane_q;
    logic [PAIRS*8-1:0]      out_value_q;
    logic [SLOT_W-1:0]       slot_q;

    assign branch_enable = (hub_present & tile_live[tile]) | ~gate_en | ~rst_n;

    mxu_clock_gate u_cg_branch (
      .clk         (clk),
      .enable      (branch_enable),
      .test_enable (scan_en),
      .gclk        (branch_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_valid[tile]     <= 1'b0;
        bc_first[tile]     <= 1'b0;
        bc_overwrite[tile] <= 1'b0;
        bc_out_valid[tile] <= '0;
        bc_swap[tile]      <= 1'b0;
        bc_load[tile]      <= 1'b0;
      end else begin
        bc_valid[tile]     <= hub_valid_q & tile_live[tile];
        bc_first[tile]     <= hub_first_q & tile_live[tile];
        bc_overwrite[tile] <= hub_overwrite_q & tile_live[tile];
        bc_out_valid[tile] <= hub_out_valid_q & {PAIRS{tile_live[tile]}};
        bc_swap[tile]      <= hub_swap_q & tile_live[tile];
        bc_load[tile]      <= hub_load_q & tile_live[tile];
      end
    end

    always_ff @(posedge branch_clk) begin
      row_q       <= hub_row_q;
      dense_q     <= hub_dense_q;
      out_lane_q  <= hub_out_lane_q;
      out_value_q <= hub_out_value_q;
      slot_q      <= hub_slot_q;
    end

    assign bc_row[tile]       = row_q;
    assign bc_dense[tile]     = dense_q;
    assign bc_out_lane[tile]  = out_lane_q;
    assign bc_out_value[tile] = out_value_q;
    assign bc_slot[tile]      = slot_q;
  end

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A swap reaches the tiles at least L_LOAD cycles after its shadow load
  for (genvar distance = 1; distance < L_LOAD; distance++) begin : g_check
    a_swap_after_load : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      hub_swap_q |-> !$past(hub_load_q, distance));
  end

  a_swap_with_first_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    hub_swap_q |-> hub_valid_q && hub_first_q);

endmodule
