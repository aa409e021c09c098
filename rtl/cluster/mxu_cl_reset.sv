// =============================================================================
// mxu_cl_reset.sv  -  core reset synchronizer, hold and staging
// =============================================================================

module mxu_cl_reset
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Readiness code as the APB side has synchronized it
  input  logic [1:0]       apb_code_seen,

  output logic             rst_early_n,
  output logic             rst_front_n,
  output logic             rst_back_n,
  output logic             rst_ctrl_n,
  output logic [TILES-1:0] rst_tile_n,
  output logic [1:0]       ready_code
);

  // Cycles the core stays in reset after the APB side has seen it. This
  // covers the request synchronizer, so an aborted request is seen low, and
  // the tiles' own reset staging.
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W      = 5;

  logic              rst_sync_n;
  logic [1:0]        code_echo;
  logic [HOLD_W-1:0] hold_q;
  logic              held;
  logic              release_n;
  logic              stage_q;
  logic              front_q;
  logic              back_q;
  logic              ctrl_q;
  logic [TILES-1:0]  tile_q;
  logic              ready_wanted;
  logic              core_ready;

  // The readiness code has no reset, and a four-state simulation could never
  // resolve it from x, so it starts at 00 there. Synthesis drops the start
  // value, and the hardware works from any.
  logic [1:0]        code_q = 2'b00;

  mxu_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  mxu_sync2 u_sync_ready_echo_0 (
    .clk (clk),
    .d   (apb_code_seen[0]),
    .q   (code_echo[0])
  );

  mxu_sync2 u_sync_ready_echo_1 (
    .clk (clk),
    .d   (apb_code_seen[1]),
    .q   (code_echo[1])
  );

  // ---------------------------------------------------------------------------
  // Hold
  // ---------------------------------------------------------------------------
  // Count only while the echo equals the present code, which is a not-ready
  // code throughout the hold. A reset takes the not-ready code that the
  // previous one did not, so a stale echo never matches. Each step changes
  // one bit, so a synchronizer that samples two quick steps reads at worst
  // the opposite of the skipped code, which has its readiness. A match thus
  // means that the APB side has held this code, and it ends any access in
  // flight at its next edge, before the hold ends.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_q <= '0;
    end else if (!held && code_echo == code_q) begin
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
  end

  // ---------------------------------------------------------------------------
  // Readiness code
  // ---------------------------------------------------------------------------
  // Gray code 00, 01, 11, 10, ready at even parity. It steps once at each
  // change of the wanted readiness, so core_ready keeps the timing of a flop
  // loaded with it. It has no reset, because a reset must step it on from
  // the code of the previous reset.
  assign ready_wanted = ctrl_q & rst_sync_n;
  assign core_ready   = code_q[1] ~^ code_q[0];

  always_ff @(posedge clk) begin
    if (ready_wanted != core_ready) begin
      code_q <= {code_q[0], ~code_q[1]};
    end
  end

  assign rst_early_n   = rst_sync_n;
  assign rst_front_n   = front_q;
  assign rst_back_n    = back_q;
  assign rst_ctrl_n    = ctrl_q;
  assign rst_tile_n    = tile_q;
  assign ready_code    = code_q;

endmodule
