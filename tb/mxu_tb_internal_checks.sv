// =============================================================================
// mxu_tb_internal_checks.sv  -  tile clock-gate checks against the ports
// =============================================================================

module mxu_tb_internal_checks
  import mxu_tb_pkg::*;
(
  input logic        clk,
  input logic        apb_clk,

  // A job from its START write to its last result
  input logic        job_busy,

  // At the cluster's pins
  input logic        rst_n,
  input logic        wgt_valid,
  input logic        wgt_ready,
  input logic        res_valid,
  input logic [11:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata
);

  localparam int ROOT = 0;

  // A reset ends the work in the tiles, so it gives no hold of its own. The
  // tiles leave reset one cycle before wgt_ready rises, and a root gate
  // follows the wake one cycle later.
  localparam int RESET_QUIET = 4;

  // The top may hold the wake up to two cycles past WAKE_HOLD, and a weight
  // beat may wait in the router and the tile's queue after its transfer, so
  // traffic is given twice WAKE_HOLD
  localparam int TRAFFIC_QUIET = 2 * WAKE_HOLD;

  // ===========================================================================
  // Settings and traffic at the pins
  // ===========================================================================
  // GATE_EN as last written, from the start of the write. A START that an
  // APB reset cuts may still begin a job, which the bench learns only when
  // act_ready rises, so every CTRL access counts as traffic.
  logic   gate_setting;
  logic   ctrl_access;
  bit     in_reset;
  bit     armed;
  longint now;
  longint last_reset;
  longint last_traffic;

  initial begin
    gate_setting = 1'b1;
    ctrl_access  = 1'b0;
    in_reset     = 1'b0;
    armed        = 1'b0;
    now          = 0;
    last_reset   = 0;
    last_traffic = 0;
  end

  always @(posedge apb_clk) begin
    ctrl_access = apb_psel === 1'b1 && apb_paddr == ADDR_CTRL;
    if (ctrl_access && apb_pwrite === 1'b1)
      gate_setting = apb_pwdata[8];
  end

  always @(posedge clk) begin
    now++;

    // From rst_n low until the release, which wgt_ready shows
    if (rst_n === 1'b0) begin
      in_reset     = 1'b1;
      armed        = 1'b1;
      gate_setting = 1'b1;
    ctrl_access  = 1'b0;
    end else if (wgt_ready === 1'b1) begin
      in_reset = 1'b0;
    end
    if (in_reset)
      last_reset = now;

    if ((wgt_valid === 1'b1 && wgt_ready === 1'b1) || job_busy === 1'b1 || res_valid === 1'b1
        || ctrl_access || gate_setting !== 1'b1)
      last_traffic = now;

    if (armed && !in_reset) begin
      if (gates_found != TILES * TILE_GATES) begin
        fail($sformatf("%0d tile clock gates found, expected %0d", gates_found, TILES * TILE_GATES));
        armed = 1'b0;
      end

      for (int tile = 0; tile < TILES; tile++) begin

        // Unit gates follow their units' work and are forced open only in
        // reset and with cfg_gate_en low, when the wake holds the root gate
        // open, so they stay closed below a closed root gate
        if (gate_enable[tile][ROOT] === 1'b0)
          for (int gate = 1; gate < TILE_GATES; gate++)
            if (gate_enable[tile][gate] !== 1'b0)
              fail($sformatf("tile %0d: %s gate enabled while the root gate is closed", tile, GATE_NAMES[gate]));

        // A tile with nothing to do sleeps
        if (now - last_reset > RESET_QUIET && now - last_traffic > TRAFFIC_QUIET
            && gate_enable[tile][ROOT] !== 1'b0)
          fail($sformatf("tile %0d: root gate open %0d cycles after the core reset and %0d after the last traffic",
                         tile, now - last_reset, now - last_traffic));
      end
    end
  end

endmodule
