// =============================================================================
// mxu_cl_reset.sv  -  core reset synchronizer, hold and staging
// =============================================================================

module mxu_cl_reset
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Core readiness as the APB side has synchronized it
  input  logic             apb_ready_seen,

  output logic             rst_early_n,
  output logic             rst_front_n,
  output logic             rst_back_n,
  output logic             rst_ctrl_n,
  output logic [TILES-1:0] rst_tile_n,
  output logic             core_ready
);

  // Cycles the core stays in reset after the APB side has seen it. This
  // covers the request synchronizer, so an aborted request is seen low, and
  // the tiles' own reset staging.
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W      = 5;

  logic              rst_sync_n;
  logic              ready_echo;
  logic [HOLD_W-1:0] hold_q;
  logic              held;
  logic              release_n;
  logic              stage_q;
  logic              front_q;
  logic              back_q;
  logic              ctrl_q;
  logic [TILES-1:0]  tile_q;
  logic              ready_q;

  mxu_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  mxu_sync2 u_sync_ready_echo (
    .clk (clk),
    .d   (apb_ready_seen),
    .q   (ready_echo)
  );

  // ---------------------------------------------------------------------------
  // Hold
  // ---------------------------------------------------------------------------
  // The count starts only once the APB side shows the core as not ready, so
  // an access in flight there has ended with an error and dropped its
  // request before the core leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_q <= '0;
    end else if (!held && !ready_echo) begin
      hold_q <= hold_q + 1'b1;
    end
  end

  assign held      = hold_q == HOLD_W'(HOLD_CYCLES);
  assign release_n = test_mode ? rst_sync_n : held;

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage_q <= release_n & rst_sync_n;
    front_q <= stage_q;
    back_q  <= stage_q;
    ctrl_q  <= stage_q;
    tile_q  <= {TILES{stage_q}};
    ready_q <= ctrl_q & rst_sync_n;
  end

  assign rst_early_n   = rst_sync_n;
  assign rst_front_n   = front_q;
  assign rst_back_n    = back_q;
  assign rst_ctrl_n    = ctrl_q;
  assign rst_tile_n    = tile_q;
  assign core_ready    = ready_q;

endmodule
