// =============================================================================
// mxu_tile_clock.sv  -  tile reset stage, root gate and unit gates
// =============================================================================

module mxu_tile_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_wake,
  input  logic gate_enable,
  input  logic dense_active,
  input  logic outlier_active,
  input  logic shadow_active,
  input  logic accum_active,
  input  logic drain_active,
  output logic reset,
  output logic root_clk,
  output logic dense_clk,
  output logic outlier_clk,
  output logic shadow_clk,
  output logic accum_clk,
  output logic drain_clk
);

  logic root_enable;
  logic force_open;

  // ---------------------------------------------------------------------------
  // Ungated clock
  // ---------------------------------------------------------------------------
  // The root enable is a flop of its own on the ungated clock, so that no port
  // drives the gate and the gate opens while the reset is asserted.
  always_ff @(posedge clk) begin
    root_enable <= cfg_wake | ~rst_n;
    reset       <= ~rst_n;
  end

  mxu_clock_gate u_cg_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // ---------------------------------------------------------------------------
  // Unit gates
  // ---------------------------------------------------------------------------
  assign force_open = reset | ~gate_enable;

  mxu_clock_gate u_cg_dense (
    .clk         (root_clk),
    .enable      (dense_active | force_open),
    .test_enable (scan_en),
    .gclk        (dense_clk)
  );

  mxu_clock_gate u_cg_outlier (
    .clk         (root_clk),
    .enable      (outlier_active | force_open),
    .test_enable (scan_en),
    .gclk        (outlier_clk)
  );

  mxu_clock_gate u_cg_shadow (
    .clk         (root_clk),
    .enable      (shadow_active | force_open),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  mxu_clock_gate u_cg_accum (
    .clk         (root_clk),
    .enable      (accum_active | force_open),
    .test_enable (scan_en),
    .gclk        (accum_clk)
  );

  mxu_clock_gate u_cg_drain (
    .clk         (root_clk),
    .enable      (drain_active | force_open),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

endmodule
